module ical_packet (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              link_clear,

  // command and response words
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [31:0]       cmd_data,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [31:0]       rsp_data,

  // register port
  output logic              reg_write,
  output logic              reg_read,
  output logic [7:0]        reg_address,
  output logic [15:0]       reg_write_data,
  input  logic [15:0]       reg_read_data,

  // table port
  output logic              access_request,
  output logic              access_write,
  output logic [1:0]        access_sub_adc,
  output logic [6:0]        access_bin,
  output logic [63:0]       access_write_data,
  input  logic              access_done,
  input  logic [63:0]       access_read_data,

  // events
  output logic              preload_done,
  output logic              packet_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    WRITE_WAIT,
    READ_WAIT,
    READ_SEND,
    REG_WAIT,
    REG_SEND,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        hunting_q;
  logic [6:0]  last_bin_q;
  logic [1:0]  field_q;
  logic [8:0]  index_q;
  logic [63:0] word_q;

  // header fields
  logic       header;
  logic [2:0] operation;
  logic [7:0] last_bin;

  assign header    = cmd_data[31];
  assign operation = cmd_data[30:28];
  assign last_bin  = {1'b0, cmd_data[22:16]} + {1'b0, cmd_data[6:0]};

  // a header that cuts a table write is left in the FIFO and decoded in the next cycle
  assign cmd_ready = (state_q == IDLE) | ((state_q == WRITE_DATA) & ~header);

  // response word
  logic [15:0] rsp_field;

  assign rsp_valid = (state_q == READ_SEND) | (state_q == REG_SEND);
  logic [15:0] word_field;

  always_comb begin
    case (field_q)
      2'd0:    word_field = word_q[15:0];
      2'd1:    word_field = word_q[31:16];
      2'd2:    word_field = word_q[47:32];
      default: word_field = word_q[63:48];
    endcase
  end

  assign rsp_field = (state_q == REG_SEND) ? reg_read_data : word_field;
  assign rsp_data  = {index_q == 9'd0, state_q == READ_SEND, state_q == REG_SEND, 4'd0, index_q, rsp_field};

  assign access_write_data = word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      hunting_q      <= 1'b1;
      last_bin_q     <= '0;
      field_q        <= '0;
      index_q        <= '0;
      word_q         <= '0;
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
      access_request <= 1'b0;
      access_write   <= 1'b0;
      access_sub_adc <= '0;
      access_bin     <= '0;
      preload_done   <= 1'b0;
      packet_error   <= 1'b0;
    end else begin
      reg_write    <= 1'b0;
      reg_read     <= 1'b0;
      preload_done <= 1'b0;
      packet_error <= 1'b0;

      // link cleared: an access already issued still runs to its end
      if (link_clear) begin
        hunting_q <= 1'b1;
        if (access_request && !access_done) begin
          state_q <= DRAIN;
        end else begin
          state_q        <= IDLE;
          access_request <= 1'b0;
        end
      end else begin
        case (state_q)
          IDLE: begin
            if (cmd_valid && header) begin
              hunting_q      <= 1'b0;
              reg_address    <= cmd_data[23:16];
              reg_write_data <= cmd_data[15:0];
              access_write   <= ~operation[2];
              access_sub_adc <= cmd_data[27:26];
              access_bin     <= cmd_data[22:16];
              last_bin_q     <= last_bin[6:0];
              field_q        <= '0;
              index_q        <= '0;
              case (operation)
                3'd1: begin
                  reg_write <= 1'b1;
                end
                3'd2: begin
                  reg_read <= 1'b1;
                  state_q  <= REG_WAIT;
                end
                3'd3: begin
                  if (last_bin[7]) begin
                    packet_error <= 1'b1;
                  end else begin
                    state_q <= WRITE_DATA;
                  end
                end
                3'd4: begin
                  if (last_bin[7]) begin
                    packet_error <= 1'b1;
                  end else begin
                    access_request <= 1'b1;
                    state_q        <= READ_WAIT;
                  end
                end
                default: begin
                  packet_error <= 1'b1;
                end
              endcase
            end else if (cmd_valid && !hunting_q) begin
              packet_error <= 1'b1;
            end
          end

          WRITE_DATA: begin
            if (cmd_valid && header) begin
              packet_error <= 1'b1;
              state_q      <= IDLE;
            end else if (cmd_valid) begin
              case (field_q)
                2'd0:    word_q[15:0]  <= cmd_data[15:0];
                2'd1:    word_q[31:16] <= cmd_data[15:0];
                2'd2:    word_q[47:32] <= cmd_data[15:0];
                default: word_q[63:48] <= cmd_data[15:0];
              endcase
              field_q                  <= field_q + 2'd1;
              if (field_q == 2'd3) begin
                access_request <= 1'b1;
                state_q        <= WRITE_WAIT;
              end
            end
          end

          WRITE_WAIT: begin
            if (access_done) begin
              access_request <= 1'b0;
              if (access_bin == last_bin_q) begin
                preload_done <= 1'b1;
                state_q      <= IDLE;
              end else begin
                access_bin <= access_bin + 7'd1;
                state_q    <= WRITE_DATA;
              end
            end
          end

          READ_WAIT: begin
            if (access_done) begin
              access_request <= 1'b0;
              word_q         <= access_read_data;
              state_q        <= READ_SEND;
            end
          end

          READ_SEND: begin
            if (rsp_ready) begin
              index_q <= index_q + 9'd1;
              field_q <= field_q + 2'd1;
              if (field_q == 2'd3) begin
                if (access_bin == last_bin_q) begin
                  state_q <= IDLE;
                end else begin
                  access_bin     <= access_bin + 7'd1;
                  access_request <= 1'b1;
                  state_q        <= READ_WAIT;
                end
              end
            end
          end

          REG_WAIT: begin
            state_q <= REG_SEND;
          end

          REG_SEND: begin
            if (rsp_ready) begin
              state_q <= IDLE;
            end
          end

          DRAIN: begin
            if (access_done) begin
              access_request <= 1'b0;
              state_q        <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
