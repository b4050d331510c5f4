package ical_pkg;

  // sizing parameter: taps of each Farrow branch filter (4 to 8)
  localparam int BRANCH_TAPS = 6;

  // window of lane k: own sample plus WINDOW_BEHIND earlier and WINDOW_AHEAD later samples
  localparam int WINDOW_BEHIND = (BRANCH_TAPS - 1) / 2;
  localparam int WINDOW_AHEAD  = BRANCH_TAPS - 1 - WINDOW_BEHIND;

  localparam int LANES = 4;

  // coefficient formats
  localparam logic [15:0] DEFAULT_OFFSET = 16'h0000;
  localparam logic [15:0] DEFAULT_GAIN   = 16'h8000;
  localparam logic [15:0] DEFAULT_SKEW   = 16'h0000;

  // branch filter taps in units of 2^-12, index j from -WINDOW_BEHIND to WINDOW_AHEAD
  function automatic int branch_c1(input int taps, input int j);
    case (taps)
      4: case (j) -1: return -1365; 0: return -2048; 1: return 4096; 2: return -683; default: return 0; endcase
      5: case (j) -2: return 341; -1: return -2731; 0: return 0; 1: return 2731; 2: return -341; default: return 0; endcase
      6: case (j) -2: return 205; -1: return -2048; 0: return -1366; 1: return 4096; 2: return -1024; 3: return 137; default: return 0; endcase
      7: case (j) -3: return -68; -2: return 614; -1: return -3072; 0: return 0; 1: return 3072; 2: return -614; 3: return 68; default: return 0; endcase
      8: case (j) -3: return -39; -2: return 410; -1: return -2458; 0: return -1024; 1: return 4096; 2: return -1229; 3: return 273; 4: return -29; default: return 0; endcase
      default: return 0;
    endcase
  endfunction

  function automatic int branch_c2(input int taps, input int j);
    case (taps)
      4: case (j) -1: return 2048; 0: return -4096; 1: return 2048; 2: return 0; default: return 0; endcase
      5, 6: case (j) -2: return -171; -1: return 2731; 0: return -5120; 1: return 2731; 2: return -171; default: return 0; endcase
      7, 8: case (j) -3: return 23; -2: return -307; -1: return 3072; 0: return -5576; 1: return 3072; 2: return -307; 3: return 23; default: return 0; endcase
      default: return 0;
    endcase
  endfunction

endpackage
