module ical_table_slice
  import ical_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // macro access, address = bin / 2
  input  logic        read_even,
  input  logic        read_odd,
  input  logic        write_even,
  input  logic        write_odd,
  input  logic [5:0]  address_even,
  input  logic [5:0]  address_odd,
  input  logic [63:0] write_word,
  // parity of the folded or accessed bin, or of the lower blended bin
  input  logic        parity,
  output logic [63:0] read_word,

  // stage controls, one cycle ahead
  input  logic        fold_mode_next,
  input  logic        target_load_next,
  input  logic        difference_load_next,
  input  logic        result_load_next,
  input  logic        word_load_next,

  // fold
  input  logic        fold_valid,
  input  logic [15:0] applied_offset,
  input  logic [15:0] applied_gain,
  input  logic [15:0] applied_skew,
  input  logic [15:0] residual_offset,
  input  logic [15:0] residual_gain,
  input  logic [15:0] residual_skew,

  // blend
  input  logic        blend_single,
  input  logic [4:0]  blend_weight,
  output logic [15:0] blend_offset,
  output logic [15:0] blend_gain,
  output logic [15:0] blend_skew
);

  // field order in a word: offset, gain, skew, confidence
  localparam logic [2:0] FIELD_SIGNED = 3'b101;

  // macros, written from a register beside them
  logic [63:0] memory_word;
  logic [63:0] write_q;
  logic [63:0] even_data;
  logic [63:0] odd_data;

  ical_sram_64x64 u_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (write_even),
    .read       (read_even),
    .address    (address_even),
    .write_data (write_q),
    .read_data  (even_data)
  );

  ical_sram_64x64 u_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (write_odd),
    .read       (read_odd),
    .address    (address_odd),
    .write_data (write_q),
    .read_data  (odd_data)
  );

  // read data flops
  logic        even_read_q;
  logic        odd_read_q;
  logic        even_clk;
  logic        odd_clk;
  logic [63:0] even_q;
  logic [63:0] odd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_read_q <= 1'b0;
      odd_read_q  <= 1'b0;
    end else begin
      even_read_q <= read_even;
      odd_read_q  <= read_odd;
    end
  end

  ical_clock_gate u_gate_even (
    .clk     (clk),
    .enable  (even_read_q),
    .scan_en (scan_en),
    .gclk    (even_clk)
  );

  ical_clock_gate u_gate_odd (
    .clk     (clk),
    .enable  (odd_read_q),
    .scan_en (scan_en),
    .gclk    (odd_clk)
  );

  always_ff @(posedge even_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_q <= '0;
    end else begin
      even_q <= even_data;
    end
  end

  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_q <= '0;
    end else begin
      odd_q <= odd_data;
    end
  end

  // local copies of the controls, because the arbiter sits far from the slice
  logic parity_q;
  logic fold_mode;
  logic target_load;
  logic difference_load;
  logic result_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q        <= 1'b0;
      fold_mode       <= 1'b0;
      target_load     <= 1'b0;
      difference_load <= 1'b0;
      result_load     <= 1'b0;
    end else begin
      parity_q        <= parity;
      fold_mode       <= fold_mode_next;
      target_load     <= target_load_next;
      difference_load <= difference_load_next;
      result_load     <= result_load_next;
    end
  end

  // lower and upper bin
  logic [63:0] lower_word;
  logic [63:0] upper_word;

  assign lower_word = parity_q ? odd_q : even_q;
  assign upper_word = parity_q ? even_q : odd_q;
  assign read_word  = lower_word;

  // zero-confidence substitution
  logic lower_empty;
  logic upper_empty;
  logic hold_lower;
  logic take_upper_d;
  logic take_upper;

  assign lower_empty  = lower_word[63:48] == 16'd0;
  assign upper_empty  = upper_word[63:48] == 16'd0;
  assign take_upper_d = !fold_mode && !blend_single && lower_empty && !upper_empty;
  assign hold_lower   = blend_single || (lower_empty != upper_empty);

  // differences. a fold first parks its unclamped target here while the read is in flight,
  // and the clamp sits on the register output to keep the estimator's path short
  logic [2:0][15:0]   applied;
  logic [2:0][15:0]   residual;
  logic [2:0][17:0]   difference_q;
  logic [2:0][17:0]   difference_d;
  logic signed [17:0] target;
  logic signed [16:0] minuend;
  logic signed [16:0] subtrahend;

  assign applied  = {applied_skew, applied_gain, applied_offset};
  assign residual = {residual_skew, residual_gain, residual_offset};

  always_comb begin
    for (int field = 0; field < 3; field++) begin
      target = difference_q[field];
      if (FIELD_SIGNED[field]) begin
        if (target < -18'sd32768) begin
          target = -18'sd32768;
        end else if (target > 18'sd32767) begin
          target = 18'sd32767;
        end
        minuend    = {upper_word[16*field+15], upper_word[16*field +: 16]};
        subtrahend = {lower_word[16*field+15], lower_word[16*field +: 16]};
      end else begin
        if (target < 18'sd0) begin
          target = 18'sd0;
        end else if (target > 18'sd65535) begin
          target = 18'sd65535;
        end
        minuend    = {1'b0, upper_word[16*field +: 16]};
        subtrahend = {1'b0, lower_word[16*field +: 16]};
      end

      if (fold_mode) begin
        minuend = target[16:0];
      end

      if (target_load) begin
        if (FIELD_SIGNED[field]) begin
          difference_d[field] = {{2{applied[field][15]}}, applied[field]} + {{2{residual[field][15]}}, residual[field]};
        end else begin
          difference_d[field] = {2'b00, applied[field]} + {{2{residual[field][15]}}, residual[field]};
        end
      end else if (fold_mode ? (!fold_valid && field != 0) : hold_lower) begin
        difference_d[field] = '0;
      end else begin
        difference_d[field] = 18'(minuend - subtrahend);
      end
    end
  end

  // fold weight from the confidence count
  logic [15:0] confidence;
  logic [2:0]  shift_d;
  logic [2:0]  shift;
  logic [15:0] confidence_next;

  assign confidence = lower_word[63:48];

  always_comb begin
    if (confidence >= 16'd15) begin
      shift_d = 3'd4;
    end else if (confidence >= 16'd7) begin
      shift_d = 3'd3;
    end else if (confidence >= 16'd3) begin
      shift_d = 3'd2;
    end else if (confidence >= 16'd1) begin
      shift_d = 3'd1;
    end else begin
      shift_d = 3'd0;
    end
  end

  assign confidence_next = (confidence == 16'hffff) ? confidence : confidence + 16'd1;

  // difference register
  logic signed [6:0] weight;
  logic              folding;
  logic              difference_clk;

  ical_clock_gate u_gate_difference (
    .clk     (clk),
    .enable  (target_load | difference_load),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  always_ff @(posedge difference_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_q <= '0;
      shift        <= '0;
      weight       <= '0;
      folding      <= 1'b0;
      take_upper   <= 1'b0;
    end else begin
      difference_q <= difference_d;
      shift        <= shift_d;
      weight       <= fold_mode ? 7'(6'd32 >> shift_d) : {2'b00, blend_weight};
      folding      <= fold_mode;
      take_upper   <= take_upper_d;
    end
  end

  // one multiply-add serves both, because a fold step of diff >>> shift, rounded half up,
  // equals a blend with weight 32 >> shift
  logic signed [16:0] half;
  logic signed [16:0] base;
  logic signed [16:0] difference;
  logic               nudge;
  logic signed [23:0] sum;
  logic [2:0][15:0]   result;

  assign half = (17'sd1 <<< shift) >>> 1;

  always_comb begin
    for (int field = 0; field < 3; field++) begin
      if (FIELD_SIGNED[field]) begin
        base = take_upper ? {upper_word[16*field+15], upper_word[16*field +: 16]}
                          : {lower_word[16*field+15], lower_word[16*field +: 16]};
      end else begin
        base = take_upper ? {1'b0, upper_word[16*field +: 16]} : {1'b0, lower_word[16*field +: 16]};
      end
      difference = difference_q[field][16:0];

      // a fold step that rounds to zero moves the field by one code
      nudge = folding && difference != 17'sd0 && difference >= -half && difference < half;

      sum = (24'(base) <<< 5) + difference * weight + 24'sd16;
      if (nudge) begin
        sum = sum + (difference[16] ? -24'sd32 : 24'sd32);
      end
      result[field] = sum[20:5];
    end
  end

  // an invalid estimate folds the offset alone, its other differences being zero
  logic [63:0] fold_word;

  assign fold_word = {fold_valid ? confidence_next : confidence, result[2], result[1], result[0]};

  assign memory_word = fold_mode ? fold_word : write_word;

  // the word register holds the default word through initialization after reset
  logic word_load;
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= word_load_next;
    end
  end

  ical_clock_gate u_gate_word (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= {16'd0, DEFAULT_SKEW, DEFAULT_GAIN, DEFAULT_OFFSET};
    end else begin
      write_q <= memory_word;
    end
  end

  // blend result
  logic [2:0][15:0] blend_q;
  logic             result_clk;

  ical_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (result_load),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_q <= '0;
    end else begin
      blend_q <= result;
    end
  end

  assign blend_offset = blend_q[0];
  assign blend_gain   = blend_q[1];
  assign blend_skew   = blend_q[2];

endmodule
