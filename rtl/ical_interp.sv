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
  logic loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_load <= 1'b0;
      loaded      <= 1'b0;
    end else begin
      shadow_load <= blend_done;
      loaded      <= shadow_load;
    end
  end

  // a set is ready one cycle after the lanes load it, which gives their shadow compare a
  // cycle. a load withdraws the old set unless a swap takes it in the same cycle, and then
  // ready stays set, because no chirp can follow in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_ready <= 1'b0;
    end else if (loaded) begin
      shadow_ready <= 1'b1;
    end else if (shadow_load != swap) begin
      shadow_ready <= 1'b0;
    end
  end

endmodule
