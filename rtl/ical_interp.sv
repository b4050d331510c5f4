module ical_interp (
  input  logic              clk,
  input  logic              rst_n,

  // start events
  input  logic              chirp,
  input  logic              init_done,
  input  logic              preload_done,
  input  logic [11:0]       temp,

  // blend in the table slices
  output logic              blend_request,
  output logic [11:0]       blend_code,
  input  logic              blend_done,

  // shadow set handshake with the lanes
  output logic              shadow_load,
  output logic              shadow_ready,
  input  logic              swap,
  output logic              busy
);

  // start events
  logic        start_event;
  logic        running;
  logic        held;
  logic [11:0] held_code;
  logic        start;

  assign start_event = chirp || init_done || preload_done;
  assign running     = blend_request || shadow_load;
  assign start       = !running && (start_event || held);
  assign busy        = running || held;

  // a later event merges into the held one and brings its own code
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held      <= 1'b0;
      held_code <= '0;
    end else if (running && start_event) begin
      held      <= 1'b1;
      held_code <= temp;
    end else if (start) begin
      held      <= 1'b0;
    end
  end

  // blend request, held until done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_request <= 1'b0;
      blend_code    <= '0;
    end else if (start) begin
      blend_request <= 1'b1;
      blend_code    <= start_event ? temp : held_code;
    end else if (blend_done) begin
      blend_request <= 1'b0;
    end
  end

  // shadow load and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
    end else begin
      shadow_load <= blend_done;
    end
  end

  // a set is ready from the cycle after its load, in which the shadow registers hold it.
  // a swap without a load takes the set and clears ready. a swap in the cycle of a load
  // takes the set before it, and the loaded set is ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ready <= 1'b0;
    end else if (shadow_load) begin
      shadow_ready <= 1'b1;
    end else if (swap) begin
      shadow_ready <= 1'b0;
    end
  end

endmodule
