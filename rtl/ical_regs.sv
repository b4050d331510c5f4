module ical_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // register port
  input  logic              reg_write,
  input  logic              reg_read,
  input  logic [7:0]        reg_address,
  input  logic [15:0]       reg_write_data,
  output logic [15:0]       reg_read_data,

  // control
  output logic              snapshot_enable,
  output logic              fold_enable,

  // status
  input  logic              init_busy,
  input  logic              shadow_ready,
  input  logic              capture_busy,
  input  logic              estimator_busy,
  input  logic [11:0]       temp,

  // counter events
  input  logic              capture_done,
  input  logic              skip_event,
  input  logic              discard_event,
  input  logic              fold_done,
  input  logic              packet_error,
  input  logic              saturation_event,

  // last estimate
  input  logic              estimate_done,
  input  logic              estimate_valid,
  input  logic [15:0]       estimate_cycles,
  input  logic [3:0][15:0]  residual_offset,
  input  logic [3:0][15:0]  residual_gain,
  input  logic [3:0][15:0]  residual_skew,

  // active set
  input  logic [3:0][15:0]  active_offset,
  input  logic [3:0][15:0]  active_gain,
  input  logic [3:0][15:0]  active_skew
);

  // control and status
  logic adc_reset_q;
  logic estimate_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_enable  <= 1'b1;
      fold_enable      <= 1'b1;
      adc_reset_q      <= 1'b1;
      estimate_valid_q <= 1'b0;
    end else begin
      if (reg_write && reg_address == 8'h01) begin
        snapshot_enable <= reg_write_data[0];
        fold_enable     <= reg_write_data[1];
      end

      if (reg_write && reg_address == 8'h02 && reg_write_data[0]) begin
        adc_reset_q <= 1'b0;
      end

      if (estimate_done) begin
        estimate_valid_q <= estimate_valid;
      end
    end
  end

  // saturating counters, clocked only when they step
  logic invalid_event;

  assign invalid_event = estimate_done & ~estimate_valid;

  logic [15:0] snapshot_count;
  logic        snapshot_step;
  logic        snapshot_clk;

  assign snapshot_step = capture_done & ~&snapshot_count;

  ical_clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_step),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_count <= '0;
    end else begin
      snapshot_count <= snapshot_count + 16'd1;
    end
  end

  logic [15:0] skip_count;
  logic        skip_step;
  logic        skip_clk;

  assign skip_step = skip_event & ~&skip_count;

  ical_clock_gate u_skip_gate (
    .clk     (clk),
    .enable  (skip_step),
    .scan_en (scan_en),
    .gclk    (skip_clk)
  );

  always_ff @(posedge skip_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else begin
      skip_count <= skip_count + 16'd1;
    end
  end

  logic [15:0] discard_count;
  logic        discard_step;
  logic        discard_clk;

  assign discard_step = discard_event & ~&discard_count;

  ical_clock_gate u_discard_gate (
    .clk     (clk),
    .enable  (discard_step),
    .scan_en (scan_en),
    .gclk    (discard_clk)
  );

  always_ff @(posedge discard_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else begin
      discard_count <= discard_count + 16'd1;
    end
  end

  logic [15:0] fold_count;
  logic        fold_step;
  logic        fold_clk;

  assign fold_step = fold_done & ~&fold_count;

  ical_clock_gate u_fold_gate (
    .clk     (clk),
    .enable  (fold_step),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_count <= '0;
    end else begin
      fold_count <= fold_count + 16'd1;
    end
  end

  logic [15:0] invalid_count;
  logic        invalid_step;
  logic        invalid_clk;

  assign invalid_step = invalid_event & ~&invalid_count;

  ical_clock_gate u_invalid_gate (
    .clk     (clk),
    .enable  (invalid_step),
    .scan_en (scan_en),
    .gclk    (invalid_clk)
  );

  always_ff @(posedge invalid_clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_count <= '0;
    end else begin
      invalid_count <= invalid_count + 16'd1;
    end
  end

  logic [15:0] packet_error_count;
  logic        packet_error_step;
  logic        packet_error_clk;

  assign packet_error_step = packet_error & ~&packet_error_count;

  ical_clock_gate u_packet_error_gate (
    .clk     (clk),
    .enable  (packet_error_step),
    .scan_en (scan_en),
    .gclk    (packet_error_clk)
  );

  always_ff @(posedge packet_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_error_count <= '0;
    end else begin
      packet_error_count <= packet_error_count + 16'd1;
    end
  end

  logic [15:0] saturation_count;
  logic        saturation_step;
  logic        saturation_clk;

  assign saturation_step = saturation_event & ~&saturation_count;

  ical_clock_gate u_saturation_gate (
    .clk     (clk),
    .enable  (saturation_step),
    .scan_en (scan_en),
    .gclk    (saturation_clk)
  );

  always_ff @(posedge saturation_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_count <= '0;
    end else begin
      saturation_count <= saturation_count + 16'd1;
    end
  end

  // read
  logic [15:0] read_value;
  logic        read_clk;

  always_comb begin
    case (reg_address)
      8'h00: read_value = 16'h1CA1;
      8'h01: read_value = {14'd0, fold_enable, snapshot_enable};
      8'h02: read_value = {10'd0, estimate_valid_q, estimator_busy, capture_busy, shadow_ready, init_busy, adc_reset_q};
      8'h03: read_value = {4'd0, temp};
      8'h04: read_value = snapshot_count;
      8'h05: read_value = skip_count;
      8'h06: read_value = discard_count;
      8'h07: read_value = fold_count;
      8'h08: read_value = invalid_count;
      8'h09: read_value = packet_error_count;
      8'h0A: read_value = saturation_count;
      8'h0B: read_value = estimate_cycles;
      default: begin
        case (reg_address[7:2])
          6'h04: read_value = residual_offset[reg_address[1:0]];
          6'h05: read_value = residual_gain[reg_address[1:0]];
          6'h06: read_value = residual_skew[reg_address[1:0]];
          6'h08: read_value = active_offset[reg_address[1:0]];
          6'h09: read_value = active_gain[reg_address[1:0]];
          6'h0A: read_value = active_skew[reg_address[1:0]];
          default: read_value = '0;
        endcase
      end
    endcase
  end

  ical_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (reg_read),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else begin
      reg_read_data <= read_value;
    end
  end

endmodule
