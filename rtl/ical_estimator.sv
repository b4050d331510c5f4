module ical_estimator
  import ical_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fold_enable,

  // completed capture
  input  logic              start,
  input  logic [3:0][15:0]  saved_offset,
  input  logic [3:0][15:0]  saved_gain,
  input  logic [3:0][15:0]  saved_skew,
  input  logic [11:0]       saved_temp,

  // snapshot memories
  output logic              memory_read,
  output logic [8:0]        memory_address,
  input  logic [3:0][15:0]  memory_data,
  output logic              memory_release,

  // fold request to the table
  output logic              fold_request,
  output logic [6:0]        fold_bin,
  output logic              fold_valid,
  output logic [3:0][15:0]  fold_applied_offset,
  output logic [3:0][15:0]  fold_applied_gain,
  output logic [3:0][15:0]  fold_applied_skew,
  output logic [3:0][15:0]  fold_residual_offset,
  output logic [3:0][15:0]  fold_residual_gain,
  output logic [3:0][15:0]  fold_residual_skew,
  input  logic              fold_done,

  // results for the registers
  output logic              busy,
  output logic              estimate_done,
  output logic              estimate_valid,
  output logic [15:0]       estimate_cycles,
  output logic [3:0][15:0]  residual_offset,
  output logic [3:0][15:0]  residual_gain,
  output logic [3:0][15:0]  residual_skew
);

  // accumulator widths for 512 words of 14 bits
  localparam int SUM_WIDTH         = 23;
  localparam int POWER_WIDTH       = 36;
  localparam int CORRELATION_WIDTH = 36;
  localparam int TOTAL_WIDTH       = 38;
  localparam int ALU_WIDTH         = 40;
  localparam int WORK_WIDTH        = ALU_WIDTH - 1;

  // the loop counts from 2, so word i is read at 4i+2 and its lane k taken at 4i+4+k
  localparam logic [11:0] LOOP_FIRST   = 12'd2;
  localparam logic [11:0] LAST_OPERAND = 12'd2051;
  localparam logic [11:0] LOOP_LAST    = 12'd2053;
  localparam logic [3:0]  DIVIDE_LAST  = 4'd14;

  // validity floor on P
  localparam int POWER_FLOOR_BIT = 17;

  typedef enum logic [3:0] {
    IDLE,
    LOOP,
    TOTAL,
    CHECK,
    DIFFERENCE,
    MAGNITUDE,
    NUMERATOR,
    LIMIT,
    DIVIDE,
    RESULT,
    FOLD
  } state_t;

  state_t      state;
  logic [11:0] count;
  logic [1:0]  lane;
  logic        field;
  logic        finish;

  assign busy = (state != IDLE);

  // saved set and fold bin
  logic       saved_clock;
  logic [6:0] temp_bin;

  assign temp_bin = saved_temp[11:5];

  ical_clock_gate u_saved_gate (
    .clk     (clk),
    .enable  (start & ~busy),
    .scan_en (scan_en),
    .gclk    (saved_clock)
  );

  always_ff @(posedge saved_clock or negedge rst_n) begin
    if (!rst_n) begin
      fold_applied_offset <= {4{DEFAULT_OFFSET}};
      fold_applied_gain   <= {4{DEFAULT_GAIN}};
      fold_applied_skew   <= {4{DEFAULT_SKEW}};
      fold_bin            <= '0;
    end else begin
      fold_applied_offset <= saved_offset;
      fold_applied_gain   <= saved_gain;
      fold_applied_skew   <= saved_skew;
      fold_bin            <= (&temp_bin) ? temp_bin : temp_bin + {6'd0, saved_temp[4]};
    end
  end

  // memory reads, one word every four cycles
  assign memory_read    = (state == LOOP) & (count[1:0] == 2'd2) & ~count[11];
  assign memory_address = count[10:2];
  assign memory_release = (state == LOOP) & (count == LOOP_LAST);

  // operand select
  logic              data_valid;
  logic              first_word;
  logic              cross_skip;
  logic [1:0]        lane_select;
  logic [1:0]        lane_next;
  logic [3:0][13:0]  sample;

  assign data_valid  = (state == LOOP) & (count[11:2] != '0) & (count <= LAST_OPERAND);
  assign first_word  = (count[11:2] == 10'd1);
  assign lane_select = count[1:0];
  assign lane_next   = count[1:0] + 2'd1;

  // no x3[-1] for word 0, and no x_{k+1} pairs beyond word 510
  assign cross_skip = (count == 12'd7) | ((count[11:2] == 10'd512) & (count[1:0] != 2'd3));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample[k] = memory_data[k][13:0];
    end
  end

  // multiplier pipeline
  logic                pipe_clock;
  logic signed [13:0]  square_operand;
  logic signed [13:0]  cross_left;
  logic signed [13:0]  cross_right;
  logic signed [13:0]  previous_x3;
  logic                operand_valid;
  logic                operand_first;
  logic signed [21:0]  square_high;
  logic signed [21:0]  square_low;
  logic signed [21:0]  cross_high;
  logic signed [21:0]  cross_low;
  logic                product_valid;
  logic                product_first;

  ical_clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (state == LOOP),
    .scan_en (scan_en),
    .gclk    (pipe_clock)
  );

  always_ff @(posedge pipe_clock or negedge rst_n) begin
    if (!rst_n) begin
      square_operand <= '0;
      cross_left     <= '0;
      cross_right    <= '0;
      previous_x3    <= '0;
      operand_valid  <= 1'b0;
      operand_first  <= 1'b0;
      square_high    <= '0;
      square_low     <= '0;
      cross_high     <= '0;
      cross_low      <= '0;
      product_valid  <= 1'b0;
      product_first  <= 1'b0;
    end else begin
      // operands
      square_operand <= data_valid ? sample[lane_select] : '0;
      cross_right    <= sample[lane_next];
      if (!data_valid || cross_skip) begin
        cross_left <= '0;
      end else if (lane_select == 2'd3) begin
        cross_left <= previous_x3;
      end else begin
        cross_left <= sample[lane_select];
      end
      if (count[1:0] == 2'd3) begin
        previous_x3 <= sample[3];
      end
      operand_valid <= data_valid;
      operand_first <= data_valid & first_word;

      // partial products, split on the low seven bits of the second operand
      square_high   <= square_operand * $signed(square_operand[13:7]);
      square_low    <= square_operand * $signed({1'b0, square_operand[6:0]});
      cross_high    <= cross_left * $signed(cross_right[13:7]);
      cross_low     <= cross_left * $signed({1'b0, cross_right[6:0]});
      product_valid <= operand_valid;
      product_first <= operand_first;
    end
  end

  // accumulators
  // each chain rotates once per term, so after a multiple of four steps entry k belongs to lane k
  logic                              rotate;
  logic                              sum_clock;
  logic                              product_clock;
  logic [3:0][SUM_WIDTH-1:0]         sum;
  logic [3:0][POWER_WIDTH-1:0]       power;
  logic [3:0][CORRELATION_WIDTH-1:0] correlation;
  logic [SUM_WIDTH-1:0]              sum_next;
  logic [POWER_WIDTH-1:0]            power_next;
  logic [CORRELATION_WIDTH-1:0]      correlation_next;

  ical_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (operand_valid | rotate),
    .scan_en (scan_en),
    .gclk    (sum_clock)
  );

  ical_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_valid | rotate),
    .scan_en (scan_en),
    .gclk    (product_clock)
  );

  // the operand and product registers are zero outside the loop, so a rotation adds nothing
  assign sum_next         = (operand_first ? '0 : sum[0])
                          + SUM_WIDTH'(square_operand);
  assign power_next       = (product_first ? '0 : power[0])
                          + (POWER_WIDTH'(square_high) <<< 7)
                          + POWER_WIDTH'(square_low);
  assign correlation_next = (product_first ? '0 : correlation[0])
                          + (CORRELATION_WIDTH'(cross_high) <<< 7)
                          + CORRELATION_WIDTH'(cross_low);

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= {sum_next, sum[3:1]};
    end
  end

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      power       <= '0;
      correlation <= '0;
    end else begin
      power       <= {power_next, power[3:1]};
      correlation <= {correlation_next, correlation[3:1]};
    end
  end

  // shared adder
  logic [TOTAL_WIDTH-1:0]             total;
  logic [TOTAL_WIDTH-3:0]             mean_power;
  logic signed [WORK_WIDTH-1:0]       work;
  logic [14:0]                        quotient;
  logic signed [ALU_WIDTH-1:0]        alu_a;
  logic signed [ALU_WIDTH-1:0]        alu_b;
  logic                               alu_subtract;
  logic signed [ALU_WIDTH-1:0]        alu_result;
  logic                               alu_negative;
  logic                               negative;
  logic                               saturated;

  assign mean_power = total[TOTAL_WIDTH-1:2];

  always_comb begin
    alu_a        = '0;
    alu_b        = '0;
    alu_subtract = 1'b0;
    case (state)
      TOTAL: begin
        alu_a = (count[1:0] == 2'd0) ? '0 : ALU_WIDTH'(total);
        alu_b = ALU_WIDTH'(power[0]);
      end
      CHECK: begin
        alu_a        = ALU_WIDTH'({power[0], 2'b00});
        alu_b        = ALU_WIDTH'(mean_power);
        alu_subtract = 1'b1;
      end
      DIFFERENCE: begin
        if (field) begin
          alu_a = ALU_WIDTH'(signed'(correlation[0]));
          alu_b = ALU_WIDTH'(signed'(correlation[3]));
        end else begin
          alu_a = ALU_WIDTH'(mean_power);
          alu_b = ALU_WIDTH'(power[0]);
        end
        alu_subtract = 1'b1;
      end
      MAGNITUDE: begin
        alu_b        = ALU_WIDTH'(work);
        alu_subtract = work[WORK_WIDTH-1];
      end
      NUMERATOR: begin
        alu_a = ALU_WIDTH'(work);
        alu_b = field ? ALU_WIDTH'(mean_power[35:14]) : ALU_WIDTH'(mean_power[35:15]);
      end
      LIMIT: begin
        alu_a        = ALU_WIDTH'(work);
        alu_b        = ALU_WIDTH'(mean_power);
        alu_subtract = 1'b1;
      end
      DIVIDE: begin
        alu_a        = {work, quotient[14]};
        alu_b        = ALU_WIDTH'(mean_power);
        alu_subtract = 1'b1;
      end
      RESULT: begin
        alu_b        = ALU_WIDTH'(quotient);
        alu_subtract = negative;
      end
      default: ;
    endcase
  end

  assign alu_result   = alu_a + (alu_subtract ? ~alu_b : alu_b) + ALU_WIDTH'(alu_subtract);
  assign alu_negative = alu_result[ALU_WIDTH-1];

  // sum of powers
  logic total_clock;

  ical_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (state == TOTAL),
    .scan_en (scan_en),
    .gclk    (total_clock)
  );

  always_ff @(posedge total_clock or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= alu_result[TOTAL_WIDTH-1:0];
    end
  end

  // validity
  logic valid;
  logic power_floor;

  assign power_floor = |mean_power[TOTAL_WIDTH-3:POWER_FLOOR_BIT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (state == CHECK) begin
      valid <= ((count[1:0] == 2'd0) ? power_floor : valid) & ~alu_negative;
    end
  end

  assign estimate_valid = valid;
  assign fold_valid     = valid;

  // rounded division by P
  // the numerator is (|a| + P/2) and the quotient saturates at 2^15, so 15 steps follow the limit test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work      <= '0;
      quotient  <= '0;
      negative  <= 1'b0;
      saturated <= 1'b0;
    end else begin
      case (state)
        DIFFERENCE: begin
          work <= alu_result[WORK_WIDTH-1:0];
        end
        MAGNITUDE: begin
          work     <= alu_result[WORK_WIDTH-1:0];
          negative <= work[WORK_WIDTH-1] ^ field;
        end
        NUMERATOR: begin
          if (field) begin
            work     <= WORK_WIDTH'(alu_result[ALU_WIDTH-1:2]);
            quotient <= {alu_result[1:0], mean_power[13:1]};
          end else begin
            work     <= WORK_WIDTH'(alu_result[ALU_WIDTH-1:1]);
            quotient <= {alu_result[0], mean_power[14:1]};
          end
        end
        LIMIT: begin
          saturated <= ~alu_negative;
        end
        DIVIDE: begin
          work     <= alu_negative ? {work[WORK_WIDTH-2:0], quotient[14]} : alu_result[WORK_WIDTH-1:0];
          quotient <= {quotient[13:0], ~alu_negative};
        end
        default: ;
      endcase
    end
  end

  // residual of the current field
  logic [15:0] value;
  logic [15:0] gain_value;
  logic [15:0] offset_value;
  logic [17:0] offset_rounded;

  always_comb begin
    if (!valid) begin
      value = '0;
    end else if (saturated) begin
      value = negative ? 16'h8000 : 16'h7FFF;
    end else begin
      value = alu_result[15:0];
    end
  end

  assign offset_rounded = 18'(signed'(sum[0][SUM_WIDTH-1:6])) + 18'(sum[0][5]);

  always_comb begin
    if (!offset_rounded[17] && (offset_rounded[16:15] != 2'b00)) begin
      offset_value = 16'h7FFF;
    end else if (offset_rounded[17] && (offset_rounded[16:15] != 2'b11)) begin
      offset_value = 16'h8000;
    end else begin
      offset_value = offset_rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_value <= '0;
    end else if ((state == RESULT) && !field) begin
      gain_value <= value;
    end
  end

  // result registers, one group per lane
  logic             lane_write;
  logic [3:0]       lane_clock;
  logic [2:0][15:0] result_0;
  logic [2:0][15:0] result_1;
  logic [2:0][15:0] result_2;
  logic [2:0][15:0] result_3;

  assign lane_write = (state == RESULT) & field;

  ical_clock_gate u_lane_gate_0 (
    .clk     (clk),
    .enable  (lane_write & (lane == 2'd0)),
    .scan_en (scan_en),
    .gclk    (lane_clock[0])
  );

  ical_clock_gate u_lane_gate_1 (
    .clk     (clk),
    .enable  (lane_write & (lane == 2'd1)),
    .scan_en (scan_en),
    .gclk    (lane_clock[1])
  );

  ical_clock_gate u_lane_gate_2 (
    .clk     (clk),
    .enable  (lane_write & (lane == 2'd2)),
    .scan_en (scan_en),
    .gclk    (lane_clock[2])
  );

  ical_clock_gate u_lane_gate_3 (
    .clk     (clk),
    .enable  (lane_write & (lane == 2'd3)),
    .scan_en (scan_en),
    .gclk    (lane_clock[3])
  );

  always_ff @(posedge lane_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      result_0 <= '0;
    end else begin
      result_0 <= {value, gain_value, offset_value};
    end
  end

  always_ff @(posedge lane_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      result_1 <= '0;
    end else begin
      result_1 <= {value, gain_value, offset_value};
    end
  end

  always_ff @(posedge lane_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      result_2 <= '0;
    end else begin
      result_2 <= {value, gain_value, offset_value};
    end
  end

  always_ff @(posedge lane_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      result_3 <= '0;
    end else begin
      result_3 <= {value, gain_value, offset_value};
    end
  end

  always_comb begin
    residual_offset = {result_3[0], result_2[0], result_1[0], result_0[0]};
    residual_gain   = {result_3[1], result_2[1], result_1[1], result_0[1]};
    residual_skew   = {result_3[2], result_2[2], result_1[2], result_0[2]};
  end

  assign fold_residual_offset = residual_offset;
  assign fold_residual_gain   = residual_gain;
  assign fold_residual_skew   = residual_skew;

  // sequence
  assign rotate = (state == TOTAL) | (state == CHECK) | lane_write;
  assign finish = ((state == FOLD) & fold_done)
                | (lane_write & (lane == 2'd3) & ~fold_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      lane  <= '0;
      field <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOOP;
            count <= LOOP_FIRST;
          end
        end
        LOOP: begin
          if (count == LOOP_LAST) begin
            state <= TOTAL;
            count <= '0;
          end else begin
            count <= count + 12'd1;
          end
        end
        TOTAL, CHECK: begin
          count <= count + 12'd1;
          if (count[1:0] == 2'd3) begin
            state <= (state == TOTAL) ? CHECK : DIFFERENCE;
            count <= '0;
            lane  <= '0;
            field <= 1'b0;
          end
        end
        DIFFERENCE: state <= MAGNITUDE;
        MAGNITUDE:  state <= NUMERATOR;
        NUMERATOR:  state <= LIMIT;
        LIMIT: begin
          state <= DIVIDE;
          count <= '0;
        end
        DIVIDE: begin
          count <= count + 12'd1;
          if (count[3:0] == DIVIDE_LAST) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          field <= ~field;
          if (!field) begin
            state <= DIFFERENCE;
          end else begin
            lane <= lane + 2'd1;
            if (lane != 2'd3) begin
              state <= DIFFERENCE;
            end else if (fold_enable) begin
              state <= FOLD;
            end else begin
              state <= IDLE;
            end
          end
        end
        FOLD: begin
          if (fold_done) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign fold_request = (state == FOLD);

  // cycles from the last capture write, counting the start cycle
  logic        cycles_clock;
  logic [15:0] elapsed;
  logic [15:0] elapsed_next;

  assign elapsed_next = elapsed + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed       <= '0;
      estimate_done <= 1'b0;
    end else begin
      if (start && !busy) begin
        elapsed <= 16'd1;
      end else if (busy) begin
        elapsed <= elapsed_next;
      end
      estimate_done <= finish;
    end
  end

  ical_clock_gate u_cycles_gate (
    .clk     (clk),
    .enable  (finish),
    .scan_en (scan_en),
    .gclk    (cycles_clock)
  );

  always_ff @(posedge cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_cycles <= '0;
    end else begin
      estimate_cycles <= elapsed_next;
    end
  end

endmodule
