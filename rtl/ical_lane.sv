module ical_lane
  import ical_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // west port bits of this sub-ADC, registered here (stage 0)
  input  logic [11:0]       sample,
  // registered adc_chirp and the swap strobe, both in the stage-0 cycle
  input  logic              chirp,
  input  logic              swap,

  // shadow set, loaded by the interpolator
  input  logic              shadow_load,
  input  logic [15:0]       shadow_offset,
  input  logic [15:0]       shadow_gain,
  input  logic [15:0]       shadow_skew,
  output logic              shadow_differs,

  // active set
  output logic [15:0]       active_offset,
  output logic [15:0]       active_gain,
  output logic [15:0]       active_skew,

  // lane exchange: own gain-corrected sample out, every lane's in
  output logic [15:0]       exchange_out,
  input  logic [3:0][15:0]  exchange_in,

  // east output register (stage 12)
  output logic [13:0]       cor,
  output logic              cor_valid,
  output logic              cor_chirp,
  output logic              saturated
);

  // window position of the oldest tap, counted from lane 0 of the own cycle
  localparam int FIRST   = LANE - WINDOW_BEHIND;
  localparam int HISTORY = LANES - FIRST;

  localparam logic [3:0] FILL_EDGES = 4'd13;

  // shadow set
  logic        shadow_clock;
  logic [15:0] shadow_offset_q;
  logic [15:0] shadow_gain_q;
  logic [15:0] shadow_skew_q;

  ical_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (shadow_load),
    .scan_en (scan_en),
    .gclk    (shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      shadow_offset_q <= DEFAULT_OFFSET;
      shadow_gain_q   <= DEFAULT_GAIN;
      shadow_skew_q   <= DEFAULT_SKEW;
    end else begin
      shadow_offset_q <= shadow_offset;
      shadow_gain_q   <= shadow_gain;
      shadow_skew_q   <= shadow_skew;
    end
  end

  // active set
  logic active_clock;

  ical_clock_gate u_active_gate (
    .clk     (clk),
    .enable  (swap),
    .scan_en (scan_en),
    .gclk    (active_clock)
  );

  always_ff @(posedge active_clock or negedge rst_n) begin
    if (!rst_n) begin
      active_offset <= DEFAULT_OFFSET;
      active_gain   <= DEFAULT_GAIN;
      active_skew   <= DEFAULT_SKEW;
    end else begin
      active_offset <= shadow_offset_q;
      active_gain   <= shadow_gain_q;
      active_skew   <= shadow_skew_q;
    end
  end

  // the shadow set against the active set, in the cycle in which a swap may take it
  assign shadow_differs = {shadow_offset_q, shadow_gain_q, shadow_skew_q} !=
                          {active_offset, active_gain, active_skew};

  // stage 0, boundary register
  logic [11:0] sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= sample;
    end
  end

  // stage 1, offset subtract
  logic [15:0] offset_select;
  logic [15:0] gain_select;
  logic [15:0] skew_select;

  assign offset_select = swap ? shadow_offset_q : active_offset;
  assign gain_select   = swap ? shadow_gain_q   : active_gain;
  assign skew_select   = swap ? shadow_skew_q   : active_skew;

  logic signed [17:0] d;
  logic [15:0]        d_gain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d      <= '0;
      d_gain <= '0;
    end else begin
      d      <= 18'(signed'({sample_q, 4'b0000})) - 18'(signed'(offset_select));
      d_gain <= gain_select;
    end
  end

  // skew and chirp travel beside the sample
  logic [7:0][15:0] skew_line;
  logic [10:0]      chirp_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_line  <= '0;
      chirp_line <= '0;
    end else begin
      skew_line  <= {skew_line[6:0], skew_select};
      chirp_line <= {chirp_line[9:0], chirp};
    end
  end

  // stages 2 and 3, gain multiply
  logic signed [25:0] gain_product_high;
  logic signed [25:0] gain_product_low;
  logic signed [15:0] s;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_product_high <= '0;
      gain_product_low  <= '0;
    end else begin
      gain_product_high <= 26'(d) * 26'(signed'({1'b0, d_gain[15:8]}));
      gain_product_low  <= 26'(d) * 26'(signed'({1'b0, d_gain[7:0]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s <= '0;
    end else begin
      s <= 16'(((34'(gain_product_high) <<< 8) + 34'(gain_product_low) + 34'sd65536) >>> 17);
    end
  end

  assign exchange_out = s;

  // stage 4, exchange
  logic [3:0][15:0] exchange;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exchange <= '0;
    end else begin
      exchange <= exchange_in;
    end
  end

  // stage 5, window history of the own and the previous cycle
  logic [HISTORY-1:0][15:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      for (int q = FIRST; q < 0; q++) begin
        history[q - FIRST] <= history[q + LANES - FIRST];
      end
      for (int q = (FIRST < 0) ? 0 : FIRST; q < LANES; q++) begin
        history[q - FIRST] <= exchange[q];
      end
    end
  end

  // window taps, oldest first
  logic [BRANCH_TAPS-1:0][15:0] window;

  assign window = (16 * BRANCH_TAPS)'({exchange, history});

  // stage 6, branch filters
  logic signed [29:0] c1_sum;
  logic signed [29:0] c2_sum;

  always_comb begin
    c1_sum = '0;
    c2_sum = '0;
    for (int j = 0; j < BRANCH_TAPS; j++) begin
      c1_sum = c1_sum + 30'(branch_c1(BRANCH_TAPS, j - WINDOW_BEHIND)) * 30'(signed'(window[j]));
      c2_sum = c2_sum + 30'(branch_c2(BRANCH_TAPS, j - WINDOW_BEHIND)) * 30'(signed'(window[j]));
    end
  end

  logic signed [17:0] c1;
  logic signed [17:0] c2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1 <= '0;
      c2 <= '0;
    end else begin
      c1 <= 18'((c1_sum + 30'sd2048) >>> 12);
      c2 <= 18'((c2_sum + 30'sd2048) >>> 12);
    end
  end

  // own sample c0 waits for the Horner sum
  logic [3:0][15:0] own_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_line <= '0;
    end else begin
      own_line <= {own_line[2:0], history[WINDOW_BEHIND]};
    end
  end

  // stages 7 and 8, p = c1 + u * c2
  logic signed [15:0] u_first;
  logic signed [15:0] u_second;

  assign u_first  = signed'(skew_line[5]);
  assign u_second = signed'(skew_line[7]);

  logic signed [17:0] c1_delayed;
  logic signed [25:0] c2_product_high;
  logic signed [25:0] c2_product_low;
  // p and y need 19 bits
  logic signed [18:0] p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_delayed      <= '0;
      c2_product_high <= '0;
      c2_product_low  <= '0;
    end else begin
      c1_delayed      <= c1;
      c2_product_high <= 26'(c2) * 26'(signed'(u_first[15:8]));
      c2_product_low  <= 26'(c2) * 26'(signed'({1'b0, u_first[7:0]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= 19'(((35'(c2_product_high) <<< 8) + 35'(c2_product_low) + 35'sd16384 +
                (35'(c1_delayed) <<< 15)) >>> 15);
    end
  end

  // stages 9 and 10, y = c0 + u * p
  logic signed [26:0] p_product_high;
  logic signed [26:0] p_product_low;
  logic signed [18:0] y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_product_high <= '0;
      p_product_low  <= '0;
    end else begin
      p_product_high <= 27'(p) * 27'(signed'(u_second[15:8]));
      p_product_low  <= 27'(p) * 27'(signed'({1'b0, u_second[7:0]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y <= '0;
    end else begin
      y <= 19'(((35'(p_product_high) <<< 8) + 35'(p_product_low) + 35'sd16384 +
                (35'(signed'(own_line[3])) <<< 15)) >>> 15);
    end
  end

  // stage 11, round and saturate
  logic signed [17:0] rounded;
  logic               clipped_high;
  logic               clipped_low;

  assign rounded      = 18'((y + 19'sd1) >>> 1);
  assign clipped_high = rounded > 18'sd8191;
  assign clipped_low  = rounded < -18'sd8192;

  logic [13:0] limited;
  logic        clipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limited <= '0;
      clipped <= 1'b0;
    end else begin
      clipped <= clipped_high | clipped_low;
      if (clipped_high) begin
        limited <= 14'h1fff;
      end else if (clipped_low) begin
        limited <= 14'h2000;
      end else begin
        limited <= rounded[13:0];
      end
    end
  end

  // pipeline fill after reset
  logic [3:0] fill_count;
  logic       window_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fill_count != FILL_EDGES) begin
      fill_count <= fill_count + 4'd1;
    end
  end

  assign window_valid = fill_count == FILL_EDGES;

  // stage 12, output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor       <= '0;
      cor_valid <= 1'b0;
      cor_chirp <= 1'b0;
      saturated <= 1'b0;
    end else begin
      cor       <= window_valid ? limited : '0;
      cor_valid <= window_valid;
      cor_chirp <= window_valid & chirp_line[10];
      saturated <= window_valid & clipped;
    end
  end

endmodule
