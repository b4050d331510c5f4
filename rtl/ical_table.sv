module ical_table
  import ical_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // initialization after reset
  output logic              init_busy,
  output logic              init_done,

  // fold of an estimate
  input  logic              fold_request,
  input  logic [6:0]        fold_bin,
  input  logic              fold_valid,
  input  logic [3:0][15:0]  fold_applied_offset,
  input  logic [3:0][15:0]  fold_applied_gain,
  input  logic [3:0][15:0]  fold_applied_skew,
  input  logic [3:0][15:0]  fold_residual_offset,
  input  logic [3:0][15:0]  fold_residual_gain,
  input  logic [3:0][15:0]  fold_residual_skew,
  output logic              fold_done,

  // blend for the interpolator
  input  logic              blend_request,
  input  logic [11:0]       blend_code,
  output logic              blend_done,
  output logic [3:0][15:0]  blend_offset,
  output logic [3:0][15:0]  blend_gain,
  output logic [3:0][15:0]  blend_skew,

  // sequencer preload and readback, one whole word
  input  logic              access_request,
  input  logic              access_write,
  input  logic [1:0]        access_sub_adc,
  input  logic [6:0]        access_bin,
  input  logic [63:0]       access_write_data,
  output logic              access_done,
  output logic [63:0]       access_read_data
);

  // operations, one at a time
  typedef enum logic [3:0] {
    INIT,
    IDLE,
    FOLD_READ,
    FOLD_CAPTURE,
    FOLD_DIFFERENCE,
    FOLD_WRITE,
    FOLD_STORE,
    BLEND_READ,
    BLEND_CAPTURE,
    BLEND_DIFFERENCE,
    BLEND_RESULT,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_OUTPUT,
    ACCESS_WRITE,
    ACCESS_STORE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [5:0]  address_even;
  logic [5:0]  address_odd;
  logic        parity;
  logic [1:0]  sub_adc;

  // arbitration
  logic        free;
  logic        fold_waiting;
  logic        blend_waiting;
  logic        access_waiting;
  logic        fold_grant;
  logic        blend_grant;
  logic        access_grant;

  // the last cycle of an operation grants the next. a request stays up until the edge after
  // its done pulse, so that cycle and the done cycle ignore it
  assign free = state == IDLE || state == FOLD_STORE || state == BLEND_RESULT
             || state == ACCESS_OUTPUT || state == ACCESS_STORE;

  assign fold_waiting   = fold_request && !fold_done && state != FOLD_STORE;
  assign blend_waiting  = blend_request && !blend_done && state != BLEND_RESULT;
  assign access_waiting = access_request && !access_done
                       && state != ACCESS_OUTPUT && state != ACCESS_STORE;

  assign fold_grant   = free && fold_waiting;
  assign blend_grant  = free && !fold_waiting && blend_waiting;
  assign access_grant = free && !fold_waiting && !blend_waiting && access_waiting;

  always_comb begin
    state_next = state;
    case (state)
      INIT:             state_next = (address_even == 6'd63) ? IDLE : INIT;
      FOLD_READ:        state_next = FOLD_CAPTURE;
      FOLD_CAPTURE:     state_next = FOLD_DIFFERENCE;
      FOLD_DIFFERENCE:  state_next = FOLD_WRITE;
      FOLD_WRITE:       state_next = FOLD_STORE;
      BLEND_READ:       state_next = BLEND_CAPTURE;
      BLEND_CAPTURE:    state_next = BLEND_DIFFERENCE;
      BLEND_DIFFERENCE: state_next = BLEND_RESULT;
      ACCESS_READ:      state_next = ACCESS_CAPTURE;
      ACCESS_CAPTURE:   state_next = ACCESS_OUTPUT;
      ACCESS_WRITE:     state_next = ACCESS_STORE;
      default:          state_next = IDLE;
    endcase

    if (fold_grant) begin
      state_next = FOLD_READ;
    end else if (blend_grant) begin
      state_next = BLEND_READ;
    end else if (access_grant) begin
      state_next = access_write ? ACCESS_WRITE : ACCESS_READ;
    end
  end

  // blend bins b and b + 1, or 126 and 127 for b = 127
  logic [6:0] blend_bin;
  logic       blend_single;
  logic [5:0] blend_address_even;

  assign blend_bin          = blend_code[11:5];
  assign blend_single       = blend_bin == 7'd127;
  assign blend_address_even = (blend_bin[0] && !blend_single) ? blend_bin[6:1] + 6'd1 : blend_bin[6:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= INIT;
      address_even <= '0;
      address_odd  <= '0;
      parity       <= 1'b0;
      sub_adc      <= '0;
    end else begin
      state <= state_next;
      if (state == INIT) begin
        address_even <= address_even + 6'd1;
        address_odd  <= address_odd + 6'd1;
      end else if (fold_grant) begin
        address_even <= fold_bin[6:1];
        address_odd  <= fold_bin[6:1];
        parity       <= fold_bin[0];
      end else if (blend_grant) begin
        address_even <= blend_address_even;
        address_odd  <= blend_bin[6:1];
        parity       <= blend_bin[0];
      end else if (access_grant) begin
        address_even <= access_bin[6:1];
        address_odd  <= access_bin[6:1];
        parity       <= access_bin[0];
        sub_adc      <= access_sub_adc;
      end
    end
  end

  // done pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done   <= 1'b0;
      fold_done   <= 1'b0;
      blend_done  <= 1'b0;
      access_done <= 1'b0;
    end else begin
      init_done   <= state == INIT && address_even == 6'd63;
      fold_done   <= state == FOLD_STORE;
      blend_done  <= state == BLEND_RESULT;
      access_done <= state == ACCESS_OUTPUT || state == ACCESS_STORE;
    end
  end

  assign init_busy = state == INIT;

  // macro enables
  logic [3:0] read_even;
  logic [3:0] read_odd;
  logic [3:0] write_even;
  logic [3:0] write_odd;
  logic [3:0] selected;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      selected[k]   = sub_adc == 2'(k);
      read_even[k]  = state == BLEND_READ || (state == FOLD_READ && !parity)
                   || (state == ACCESS_READ && !parity && selected[k]);
      read_odd[k]   = state == BLEND_READ || (state == FOLD_READ && parity)
                   || (state == ACCESS_READ && parity && selected[k]);
      write_even[k] = state == INIT || (state == FOLD_STORE && !parity)
                   || (state == ACCESS_STORE && !parity && selected[k]);
      write_odd[k]  = state == INIT || (state == FOLD_STORE && parity)
                   || (state == ACCESS_STORE && parity && selected[k]);
    end
  end

  // slice controls, decoded a cycle ahead from states that always follow
  logic        fold_mode_next;
  logic        target_load_next;
  logic        difference_load_next;
  logic        result_load_next;
  logic        word_load_next;

  assign fold_mode_next       = state == FOLD_CAPTURE || state == FOLD_DIFFERENCE;
  assign target_load_next     = state == FOLD_READ;
  assign difference_load_next = state == FOLD_CAPTURE || state == BLEND_CAPTURE;
  assign result_load_next     = state == BLEND_DIFFERENCE;
  assign word_load_next       = state == FOLD_DIFFERENCE || (access_grant && access_write);

  // slices
  logic [3:0][63:0] read_word;

  ical_table_slice u_slice_0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read_even            (read_even[0]),
    .read_odd             (read_odd[0]),
    .write_even           (write_even[0]),
    .write_odd            (write_odd[0]),
    .address_even         (address_even),
    .address_odd          (address_odd),
    .write_word           (access_write_data),
    .parity               (parity),
    .read_word            (read_word[0]),
    .fold_mode_next       (fold_mode_next),
    .target_load_next     (target_load_next),
    .difference_load_next (difference_load_next),
    .result_load_next     (result_load_next),
    .word_load_next       (word_load_next),
    .fold_valid           (fold_valid),
    .applied_offset       (fold_applied_offset[0]),
    .applied_gain         (fold_applied_gain[0]),
    .applied_skew         (fold_applied_skew[0]),
    .residual_offset      (fold_residual_offset[0]),
    .residual_gain        (fold_residual_gain[0]),
    .residual_skew        (fold_residual_skew[0]),
    .blend_single         (blend_single),
    .blend_weight         (blend_code[4:0]),
    .blend_offset         (blend_offset[0]),
    .blend_gain           (blend_gain[0]),
    .blend_skew           (blend_skew[0])
  );

  ical_table_slice u_slice_1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read_even            (read_even[1]),
    .read_odd             (read_odd[1]),
    .write_even           (write_even[1]),
    .write_odd            (write_odd[1]),
    .address_even         (address_even),
    .address_odd          (address_odd),
    .write_word           (access_write_data),
    .parity               (parity),
    .read_word            (read_word[1]),
    .fold_mode_next       (fold_mode_next),
    .target_load_next     (target_load_next),
    .difference_load_next (difference_load_next),
    .result_load_next     (result_load_next),
    .word_load_next       (word_load_next),
    .fold_valid           (fold_valid),
    .applied_offset       (fold_applied_offset[1]),
    .applied_gain         (fold_applied_gain[1]),
    .applied_skew         (fold_applied_skew[1]),
    .residual_offset      (fold_residual_offset[1]),
    .residual_gain        (fold_residual_gain[1]),
    .residual_skew        (fold_residual_skew[1]),
    .blend_single         (blend_single),
    .blend_weight         (blend_code[4:0]),
    .blend_offset         (blend_offset[1]),
    .blend_gain           (blend_gain[1]),
    .blend_skew           (blend_skew[1])
  );

  ical_table_slice u_slice_2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read_even            (read_even[2]),
    .read_odd             (read_odd[2]),
    .write_even           (write_even[2]),
    .write_odd            (write_odd[2]),
    .address_even         (address_even),
    .address_odd          (address_odd),
    .write_word           (access_write_data),
    .parity               (parity),
    .read_word            (read_word[2]),
    .fold_mode_next       (fold_mode_next),
    .target_load_next     (target_load_next),
    .difference_load_next (difference_load_next),
    .result_load_next     (result_load_next),
    .word_load_next       (word_load_next),
    .fold_valid           (fold_valid),
    .applied_offset       (fold_applied_offset[2]),
    .applied_gain         (fold_applied_gain[2]),
    .applied_skew         (fold_applied_skew[2]),
    .residual_offset      (fold_residual_offset[2]),
    .residual_gain        (fold_residual_gain[2]),
    .residual_skew        (fold_residual_skew[2]),
    .blend_single         (blend_single),
    .blend_weight         (blend_code[4:0]),
    .blend_offset         (blend_offset[2]),
    .blend_gain           (blend_gain[2]),
    .blend_skew           (blend_skew[2])
  );

  ical_table_slice u_slice_3 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .read_even            (read_even[3]),
    .read_odd             (read_odd[3]),
    .write_even           (write_even[3]),
    .write_odd            (write_odd[3]),
    .address_even         (address_even),
    .address_odd          (address_odd),
    .write_word           (access_write_data),
    .parity               (parity),
    .read_word            (read_word[3]),
    .fold_mode_next       (fold_mode_next),
    .target_load_next     (target_load_next),
    .difference_load_next (difference_load_next),
    .result_load_next     (result_load_next),
    .word_load_next       (word_load_next),
    .fold_valid           (fold_valid),
    .applied_offset       (fold_applied_offset[3]),
    .applied_gain         (fold_applied_gain[3]),
    .applied_skew         (fold_applied_skew[3]),
    .residual_offset      (fold_residual_offset[3]),
    .residual_gain        (fold_residual_gain[3]),
    .residual_skew        (fold_residual_skew[3]),
    .blend_single         (blend_single),
    .blend_weight         (blend_code[4:0]),
    .blend_offset         (blend_offset[3]),
    .blend_gain           (blend_gain[3]),
    .blend_skew           (blend_skew[3])
  );

  // readback word, held until the next access
  logic access_clk;

  ical_clock_gate u_gate_access (
    .clk     (clk),
    .enable  (state == ACCESS_OUTPUT),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else begin
      access_read_data <= read_word[sub_adc];
    end
  end

endmodule
