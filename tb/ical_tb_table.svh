  function automatic logic [63:0] moderate_word();
    logic [63:0] word;
    int choice;
    word[15:0] = 16'($urandom_range(2048) - 1024);
    word[31:16] = 16'($urandom_range(16'h9000, 16'h7000));
    word[47:32] = 16'($urandom_range(16'h3000) - 16'h1800);
    choice = $urandom_range(7);
    word[63:48] = (choice < 2) ? 16'h0000 : (choice == 7) ? 16'hFFFF : 16'($urandom_range(40, 1));
    return word;
  endfunction

  task automatic check_active(string where);
    model_active_registers();
    reg_read_block(REG_ACTIVE_OFFSET, 12);
    for (int a = REG_ACTIVE_OFFSET; a < REG_ACTIVE_OFFSET + 12; a++)
      if (read_values[a] !== register_model[a][15:0])
        fail($sformatf("register 0x%02h reads %h, expected %h %s", a, read_values[a], register_model[a][15:0], where));
  endtask

  task automatic chirp_now(string where);
    next_chirp = adc_cycle + 8;
    adc_cycles(60);
    check_active(where);
  endtask

  // a chirp that meets the end of a TABLE_WRITE's interpolation takes the set completed last or the new
  // one, never the active set of the chirp before
  task automatic preload_chirp_sweep();
    coef_set_t previous;
    coef_set_t completed;
    coef_set_t preloaded;
    coef_set_t taken;
    logic [63:0] words [128];
    longint taken_before;
    int waited;
    int delay;
    int outcome [3];
    outcome = '{0, 0, 0};
    reference_on = 1'b0;
    for (int offset = 0; offset <= 40; offset++) begin
      temp_idle = 12'd1234;
      chirp_now($sformatf("before the preload sweep at %0d", offset));
      temp_idle = 12'd2345;
      chirp_now($sformatf("before the preload sweep at %0d", offset));
      previous = model_active;
      completed = model_shadow;
      do begin
        for (int b = 0; b < 2; b++) begin
          words[b] = moderate_word();
          words[b][63:48] = 16'($urandom_range(40, 1));
          table_model[0][73 + b] = words[b];
        end
        preloaded = model_blend(temp_idle);
      end while (preloaded == completed || preloaded == previous);

      // the chirp comes offset + 8 cycles after the packet's last word is taken
      taken_before = commands_taken;
      table_write(0, 73, 2, words);
      waited = 0;
      while (commands_taken < taken_before + 9) begin
        @(negedge adc_clk);
        waited++;
        if (waited > 2000)
          abort("the preload sweep's TABLE_WRITE was never taken");
      end
      adc_cycles(offset);
      next_chirp = adc_cycle + 8;
      adc_cycles(60);
      delay = offset + 8;

      reg_read_block(REG_ACTIVE_OFFSET, 12);
      for (int k = 0; k < 4; k++) begin
        taken[k].offset = read_values[REG_ACTIVE_OFFSET + k];
        taken[k].gain = read_values[REG_ACTIVE_GAIN + k];
        taken[k].skew = read_values[REG_ACTIVE_SKEW + k];
      end
      if (taken == completed)
        outcome[0]++;
      else if (taken == preloaded)
        outcome[1]++;
      else if (taken == previous) begin
        outcome[2]++;
        fail($sformatf("a chirp %0d cycles after a preload's last word kept the set of the chirp before", delay));
      end else
        fail($sformatf("a chirp %0d cycles after a preload's last word took a set that was never blended", delay));
      model_active = taken;
    end
    $display("preload sweep: the completed set %0d, the preloaded set %0d, no set %0d", outcome[0], outcome[1],
             outcome[2]);
    if (outcome[0] == 0 || outcome[1] == 0)
      fail("the preload sweep did not reach both sides of the interpolation's end");
    chirp_now("after the preload sweep");
    reference_on = 1'b1;
  endtask

  task automatic test_preload();
    logic [11:0] codes [8] = '{12'd0, 12'd15, 12'd16, 12'd4063, 12'd4064, 12'd4079, 12'd4080, 12'd4095};
    start_test("preload", 2.0e7);
    temp_idle = 12'd2000;
    reset_both(MIN_RESET_NS);
    measure_latency();
    reg_write(REG_CONTROL, 16'h0000);
    register_model[REG_CONTROL] = 16'h0000;
    source = SOURCE_RANDOM;
    reference_on = 1'b1;
    check_registers(48, "after reset");

    // first chirp after reset
    chirp_now("after the first chirp after reset");

    // first chirp after a preload takes the preloaded set
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++)
        for (int b = 0; b < 128; b++)
          table_model[k][b] = moderate_word();
      for (int k = 0; k < 4; k++)
        table_write_model(k, 0, 128);
      sync_link();
      adc_cycles(40);
      model_shadow = model_blend(temp_idle);
      chirp_now($sformatf("after the first chirp after preload %0d", round));
      temp_idle = 12'($urandom_range(4095));
      chirp_now($sformatf("after the second chirp after preload %0d", round));
    end

    // blends at the ends of the code range and the bin edges
    for (int i = 0; i < 8; i++) begin
      temp_idle = codes[i];
      chirp_now($sformatf("after a chirp at code %0d", codes[i]));
    end
    chirp_now("after a chirp at the last code");

    // a preload of the two bins around the code, one of them empty
    temp_idle = 12'd1234;
    table_model[0][38] = moderate_word();
    table_model[0][38][63:48] = 16'h0000;
    table_model[0][39] = moderate_word();
    table_model[0][39][63:48] = 16'h0005;
    table_model[1][38] = DEFAULT_WORD;
    table_model[1][39] = DEFAULT_WORD;
    table_write_model(0, 38, 2);
    table_write_model(1, 38, 2);
    sync_link();
    adc_cycles(40);
    model_shadow = model_blend(temp_idle);
    chirp_now("after a preload of an empty and a full bin");
    preload_chirp_sweep();

    // chirps every 97 cycles over random input and changing codes
    chirp_period = 97;
    next_chirp = adc_cycle + 10;
    for (int i = 0; i < 20; i++) begin
      adc_cycles($urandom_range(150, 20));
      temp_idle = 12'($urandom_range(4095));
    end
    next_chirp = -1;
    adc_cycles(120);
    check_active("after periodic chirps");
    check_registers(48, "at the end");
    check_table("at the end");
    end_test();
  endtask

  logic [63:0] fold_start [4];
  coef_set_t fold_applied;
  logic [15:0] fold_residual [12];
  bit fold_valid;

  task automatic fold_setup(output longint chirp_at);
    temp_idle = 12'd1000;
    next_chirp = -1;
    reset_both(MIN_RESET_NS);
    source = SOURCE_TONE;
    reference_on = 1'b1;
    for (int k = 0; k < 4; k++) begin
      fold_start[k] = {16'd3, 16'(16'sd96 * (k - 2)), 16'(16'h8000 + 16'd300 * k - 16'd400), 16'(16'sd40 * k - 16'sd70)};
      table_model[k][31] = fold_start[k];
      table_write_model(k, 31, 1);
    end
    sync_link();
    adc_cycles(40);
    model_shadow = model_blend(temp_idle);
    chirp_at = adc_cycle + 10;
    tone_origin = chirp_at;
    next_chirp = chirp_at;
    chirp_period = 0;
  endtask

  task automatic fold_results();
    logic [15:0] status;
    reg_read_block(REG_OFFSET_RESIDUAL, 12);
    for (int i = 0; i < 12; i++)
      fold_residual[i] = read_values[REG_OFFSET_RESIDUAL + i];
    reg_read(REG_STATUS, status);
    fold_valid = status[5];
    fold_applied = model_active;
  endtask

  function automatic logic [63:0] fold_of(int k, logic [63:0] stored);
    return fold_word(stored, fold_applied[k], fold_residual[k], fold_residual[4 + k], fold_residual[8 + k], fold_valid);
  endfunction

  task automatic test_fold();
    longint chirp_at;
    longint capture_end;
    longint issued;
    longint last_old_issue;
    longint first_new_arrival;
    longint round_trip;
    longint send_at;
    logic [15:0] value;
    logic [15:0] estimator_cycles;
    logic [63:0] after [4];
    logic [63:0] written [128];
    logic [63:0] seen;
    int polls;
    int read_order [2];
    int write_order [2];
    start_test("fold", 3.0e7);
    temp_idle = 12'd1000;
    reset_both(MIN_RESET_NS);
    measure_latency();

    // one fold with no access, timed by polling FOLD_COUNT
    fold_setup(chirp_at);
    capture_end = chirp_at + 512 + 12;
    wait (adc_cycle >= capture_end);
    last_old_issue = capture_end;
    first_new_arrival = -1;
    round_trip = 0;
    polls = 0;
    while (first_new_arrival < 0 && polls < 3000) begin
      issued = adc_cycle;
      reg_read(REG_FOLD_COUNT, value);
      if (adc_cycle - issued > round_trip)
        round_trip = adc_cycle - issued;
      if (value == 0)
        last_old_issue = issued;
      else
        first_new_arrival = adc_cycle;
      polls++;
    end
    if (first_new_arrival < 0)
      abort("FOLD_COUNT never changed after the capture");
    reg_read(REG_ESTIMATOR_CYCLES, estimator_cycles);
    fold_results();
    $display("FIGURE estimator_cycles %0d", estimator_cycles);
    $display("fold: FOLD_COUNT seen by polling between %0d and %0d cycles after the last capture output, round trip %0d",
             last_old_issue - capture_end, first_new_arrival - capture_end, round_trip);
    if (estimator_cycles >= 3500 || estimator_cycles == 0)
      fail($sformatf("ESTIMATOR_CYCLES reads %0d", estimator_cycles));
    if (estimator_cycles > first_new_arrival - capture_end || estimator_cycles + 8 < last_old_issue - capture_end)
      fail($sformatf("ESTIMATOR_CYCLES %0d disagrees with the polled bounds", estimator_cycles));
    if (!fold_valid)
      fail("the estimate of a full-scale two-tone input is marked invalid");
    check_active("during the fold");
    for (int k = 0; k < 4; k++) begin
      table_read(k, 31, 1);
      after[k] = read_words[0];
      if (after[k] !== fold_of(k, fold_start[k]))
        fail($sformatf("sub-ADC %0d folded to %h, expected %h", k, after[k], fold_of(k, fold_start[k])));
    end
    if (after[0] === fold_start[0])
      fail("the fold left sub-ADC 0 unchanged, so the sweep cannot tell the orders apart");

    // TABLE_READ of sub-ADC 0 and TABLE_WRITE of sub-ADC 1, swept across the fold
    read_order = '{0, 0};
    write_order = '{0, 0};
    for (longint offset = -round_trip - 12; offset <= 12; offset++) begin
      fold_setup(chirp_at);
      capture_end = chirp_at + 512 + 12;
      send_at = capture_end + estimator_cycles + offset;
      written[0] = {16'($urandom_range(7)), 16'($urandom_range(300)), 16'($urandom_range(16'h9000, 16'h7000)),
                    16'($urandom_range(300))};
      wait (adc_cycle >= send_at);
      command_queue.push_back(table_header(OP_TABLE_READ, 0, 31, 1));
      table_write(1, 31, 1, written);
      wait_responses(4);
      for (int i = 0; i < 4; i++) begin
        logic [31:0] word;
        word = response_queue.pop_front();
        seen[16 * i +: 16] = word[15:0];
      end
      wait (adc_cycle >= capture_end + estimator_cycles + 60);
      sync_link();
      fold_results();
      if (seen === fold_start[0])
        read_order[0]++;
      else if (seen === fold_of(0, fold_start[0]))
        read_order[1]++;
      else
        fail($sformatf("TABLE_READ %0d cycles from the fold gives %h: neither %h nor %h", offset, seen, fold_start[0],
                       fold_of(0, fold_start[0])));
      table_read(1, 31, 1);
      if (read_words[0] === written[0])
        write_order[1]++;
      else if (read_words[0] === fold_of(1, written[0]))
        write_order[0]++;
      else
        fail($sformatf("TABLE_WRITE %0d cycles from the fold leaves %h: neither %h nor %h", offset, read_words[0],
                       written[0], fold_of(1, written[0])));
    end
    $display("fold: TABLE_READ before %0d after %0d, TABLE_WRITE before %0d after %0d", read_order[0], read_order[1],
             write_order[0], write_order[1]);
    if (read_order[0] == 0 || read_order[1] == 0 || write_order[0] == 0 || write_order[1] == 0)
      fail("the sweep did not reach both sides of the fold");
    end_test();
  endtask
