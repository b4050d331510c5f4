  function automatic bit case_file_present(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 1'b0;
    end
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string directory, output bit loaded);
    bit present;
    int length;
    loaded = 1'b0;
    present = 1'b1;
    present &= case_file_present({directory, "/setup.hex"});
    present &= case_file_present({directory, "/length.hex"});
    present &= case_file_present({directory, "/stimulus.hex"});
    present &= case_file_present({directory, "/expected.hex"});
    present &= case_file_present({directory, "/registers.hex"});
    present &= case_file_present({directory, "/table.hex"});
    present &= case_file_present({directory, "/mask.hex"});
    if (!present)
      return;

    case_length_file[0] = '1;
    $readmemh({directory, "/length.hex"}, case_length_file);
    length = int'(case_length_file[0]);
    if (case_length_file[0] == '1 || length <= 0 || length > CASE_LIMIT - 1) begin
      fail($sformatf("length.hex gives %h, outside 1 to %0d", case_length_file[0], CASE_LIMIT - 1));
      return;
    end
    case_length = length;

    // sentinels show a short file
    for (int i = 0; i <= length; i++) begin
      case_stimulus[i] = '1;
      case_expected[i] = '1;
    end
    for (int i = 0; i < 48; i++) begin
      case_registers[i] = 17'h10000;
      case_mask[i] = 17'h10000;
    end
    for (int i = 0; i < 512; i++)
      case_table[i] = {1'b1, 64'h0};
    for (int i = 0; i < 4096; i++)
      case_setup[i] = {1'b1, 32'h0};

    $readmemh({directory, "/stimulus.hex"}, case_stimulus);
    $readmemh({directory, "/expected.hex"}, case_expected);
    $readmemh({directory, "/registers.hex"}, case_registers);
    $readmemh({directory, "/mask.hex"}, case_mask);
    $readmemh({directory, "/table.hex"}, case_table);
    $readmemh({directory, "/setup.hex"}, case_setup);

    if (case_stimulus[length - 1][63:61] != 0 || case_stimulus[length] != '1) begin
      fail($sformatf("stimulus.hex does not hold exactly %0d lines", length));
      return;
    end
    if (case_expected[length - 1][63:57] != 0 || case_expected[length] != '1) begin
      fail($sformatf("expected.hex does not hold exactly %0d lines", length));
      return;
    end
    for (int i = 0; i < 48; i++)
      if (case_registers[i][16] || case_mask[i][16]) begin
        fail("registers.hex or mask.hex holds fewer than 48 lines");
        return;
      end
    for (int i = 0; i < 512; i++)
      if (case_table[i][64]) begin
        fail("table.hex holds fewer than 512 lines");
        return;
      end
    loaded = 1'b1;
  endtask

  task automatic run_case(string name);
    bit loaded;
    int setup_count;
    int shown;
    logic [15:0] estimator_cycles;
    start_test(name, 2.0e6);
    load_case({cases_dir, "/", name}, loaded);
    if (!loaded) begin
      fail($sformatf("case %s could not be read, so it was not run", name));
      end_test();
      return;
    end
    arm_watchdog((case_length + 30000) * adc_period * 2.0 + 5.0e5);

    // reset, table initialization and the latency mark
    temp_idle = case_stimulus[0][59:48];
    case_start = -1;
    reset_both(MIN_RESET_NS);
    measure_latency();

    // setup packets, then the ID read that shows they were handled
    setup_count = 0;
    while (setup_count < 4096 && !case_setup[setup_count][32]) begin
      command_queue.push_back(case_setup[setup_count][31:0]);
      setup_count++;
    end
    sync_link();
    adc_cycles(40);

    // stream
    case_mismatches = 0;
    case_start = adc_cycle + 4;
    window_first = case_start;
    window_last = case_start + case_length - 1;
    window_valid = 0;
    source = SOURCE_CASE;
    while (adc_cycle < case_start + case_length + 14)
      @(negedge adc_clk);
    $display("case %s: %0d stimulus cycles, %0d setup words, %0d output mismatches", name, case_length, setup_count,
             case_mismatches);
    if (name == "workload") begin
      $display("FIGURE samples_per_cycle %0.3f", 4.0 * window_valid / case_length);
      if (window_valid != case_length)
        fail($sformatf("%0d of %0d output cycles were valid", window_valid, case_length));
    end
    window_first = -1;

    // registers and table after the idle time
    adc_cycles(4000);
    reg_read_block(0, 48);
    for (int a = 0; a < 48; a++)
      if (((read_values[a] ^ case_registers[a][15:0]) & case_mask[a][15:0]) != 0)
        fail($sformatf("register 0x%02h reads %h, expected %h (mask %h)", a, read_values[a], case_registers[a][15:0],
                       case_mask[a][15:0]));
    estimator_cycles = read_values[REG_ESTIMATOR_CYCLES];
    if (read_values[REG_SNAPSHOT_COUNT] != 0 && read_values[REG_FOLD_COUNT] != 0)
      $display("FIGURE estimator_cycles %0d", estimator_cycles);
    shown = 0;
    for (int k = 0; k < 4; k++) begin
      table_read(k, 0, 128);
      for (int b = 0; b < 128; b++)
        if (read_words[b] !== case_table[128 * k + b][63:0]) begin
          shown++;
          if (shown <= 6)
            fail($sformatf("table sub-ADC %0d bin %0d reads %h, expected %h", k, b, read_words[b],
                           case_table[128 * k + b][63:0]));
        end
    end
    if (shown > 0)
      $display("case %s: %0d table words differ", name, shown);
    source = SOURCE_IDLE;
    case_start = -1;
    end_test();
  endtask
