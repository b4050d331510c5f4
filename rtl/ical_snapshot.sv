module ical_snapshot
  import ical_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,

  // chirp start and swap, stage-0 cycle
  input  logic              chirp,
  input  logic              swap,
  input  logic              set_changes,
  input  logic [3:0][15:0]  active_offset,
  input  logic [3:0][15:0]  active_gain,
  input  logic [3:0][15:0]  active_skew,
  input  logic [11:0]       temp,

  // corrected outputs (stage 12)
  input  logic [3:0][13:0]  cor,
  input  logic              cor_valid,

  // estimator read port
  input  logic              estimator_read,
  input  logic [8:0]        estimator_address,
  output logic [3:0][15:0]  estimator_data,
  input  logic              estimator_release,

  // completed capture and what was in use when it started
  output logic              capture_done,
  output logic [3:0][15:0]  saved_offset,
  output logic [3:0][15:0]  saved_gain,
  output logic [3:0][15:0]  saved_skew,
  output logic [11:0]       saved_temp,

  // status and counter events
  output logic              capture_busy,
  output logic              skip_event,
  output logic              discard_event
);

  typedef enum logic [1:0] {
    IDLE,
    LEAD,
    WRITE,
    HELD
  } state_t;

  // output of cycle c+1 reaches cor 13 edges after the chirp, and one more register follows
  localparam logic [8:0] LEAD_LAST = 9'd12;

  // a swap at or before word 499 reaches the window of word 511
  localparam logic [8:0] DISCARD_LAST = 9'd499;

  state_t     state;
  logic [8:0] count;

  // chirp start decisions
  logic in_window;
  logic discard;
  logic skip;
  logic start;

  assign in_window = (state == LEAD) | ((state == WRITE) & (count <= DISCARD_LAST));
  assign discard   = chirp & set_changes & in_window;
  assign skip      = chirp & (state != IDLE) & ~discard;
  assign start     = chirp & enable & ((state == IDLE) | discard);

  // capture sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else if (start) begin
      state <= LEAD;
      count <= '0;
    end else if (discard) begin
      state <= IDLE;
    end else begin
      case (state)
        LEAD: begin
          if (count == LEAD_LAST) begin
            state <= WRITE;
            count <= '0;
          end else begin
            count <= count + 9'd1;
          end
        end
        WRITE: begin
          if (&count) begin
            state <= HELD;
          end
          count <= count + 9'd1;
        end
        HELD: begin
          if (estimator_release) begin
            state <= IDLE;
          end
        end
        default: ;
      endcase
    end
  end

  assign capture_busy = (state == LEAD) | (state == WRITE);

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done  <= 1'b0;
      skip_event    <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      capture_done  <= (state == WRITE) & (&count);
      skip_event    <= skip;
      discard_event <= discard;
    end
  end

  // saved temperature and set
  // the lanes load a swapped set one edge after the chirp, so the set is taken a cycle later
  logic save_set;
  logic temp_clock;
  logic set_clock;

  assign save_set = (state == LEAD) & (count == '0);

  ical_clock_gate u_temp_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (temp_clock)
  );

  ical_clock_gate u_set_gate (
    .clk     (clk),
    .enable  (save_set),
    .scan_en (scan_en),
    .gclk    (set_clock)
  );

  always_ff @(posedge temp_clock or negedge rst_n) begin
    if (!rst_n) begin
      saved_temp <= '0;
    end else begin
      saved_temp <= temp;
    end
  end

  always_ff @(posedge set_clock or negedge rst_n) begin
    if (!rst_n) begin
      saved_offset <= {4{DEFAULT_OFFSET}};
      saved_gain   <= {4{DEFAULT_GAIN}};
      saved_skew   <= {4{DEFAULT_SKEW}};
    end else begin
      saved_offset <= active_offset;
      saved_gain   <= active_gain;
      saved_skew   <= active_skew;
    end
  end

  // write data register on the way south
  logic             cor_clock;
  logic [3:0][13:0] cor_q;

  ical_clock_gate u_cor_gate (
    .clk     (clk),
    .enable  (capture_busy),
    .scan_en (scan_en),
    .gclk    (cor_clock)
  );

  always_ff @(posedge cor_clock or negedge rst_n) begin
    if (!rst_n) begin
      cor_q <= '0;
    end else begin
      cor_q <= cor;
    end
  end

  // memory port
  logic             writing;
  logic             reading;
  logic [8:0]       address;
  logic [3:0][15:0] write_data;
  logic [3:0][15:0] read_data;

  assign writing = (state == WRITE);
  assign reading = estimator_read & ~writing;
  assign address = writing ? count : estimator_address;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_data[k] = {{2{cor_q[k][13]}}, cor_q[k]};
    end
  end

  ical_sram_512x16 u_sram_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (writing),
    .read       (reading),
    .address    (address),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  ical_sram_512x16 u_sram_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (writing),
    .read       (reading),
    .address    (address),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  ical_sram_512x16 u_sram_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (writing),
    .read       (reading),
    .address    (address),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  ical_sram_512x16 u_sram_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (writing),
    .read       (reading),
    .address    (address),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  // read data flops beside the macros
  // the words are sign-extended, so only 14 bits are kept
  logic             read_q;
  logic             data_clock;
  logic [3:0][13:0] data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= reading;
    end
  end

  ical_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        data_q[k] <= read_data[k][13:0];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      estimator_data[k] = {{2{data_q[k][13]}}, data_q[k]};
    end
  end

endmodule
