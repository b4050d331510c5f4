  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  int error_model = 0;

  task automatic check_error_count(string where);
    register_model[REG_PACKET_ERROR_COUNT] = 16'(error_model);
    check_registers(16, where);
  endtask

  task automatic test_link();
    logic [15:0] value;
    logic [63:0] words [128];
    longint taken_before;
    int first;
    int count;
    start_test("link", 3.0e6);
    reset_both(MIN_RESET_NS);
    measure_latency();
    source = SOURCE_RANDOM;
    reference_on = 1'b1;

    // reset values over the whole map
    check_registers(256, "after reset");

    // writes of zeros, then ones, to every address
    for (int a = 0; a < 256; a++)
      reg_write(a, 16'h0000);
    register_model[REG_CONTROL] = 16'h0000;
    check_registers(256, "after writing 0 everywhere");
    for (int a = 0; a < 256; a++)
      reg_write(a, 16'hFFFF);
    register_model[REG_CONTROL] = 16'h0003;
    register_care[REG_CONTROL] = 16'h0003;
    register_model[REG_STATUS] = 16'h0004;
    check_registers(256, "after writing FFFF everywhere");
    for (int v = 0; v < 4; v++) begin
      reg_write(REG_CONTROL, 16'(v));
      reg_read(REG_CONTROL, value);
      if (value !== 16'(v))
        fail($sformatf("CONTROL reads %h after writing %h", value, v));
    end
    register_model[REG_CONTROL] = 16'h0003;
    register_care[REG_CONTROL] = 16'hFFFF;

    // packet errors
    error_model = 0;
    for (int op = 0; op < 8; op++)
      if (op == 0 || op > 4) begin
        command_queue.push_back({1'b1, 3'(op), 12'h000, 16'h0000});
        error_model++;
      end
    check_error_count("after headers of unknown operations");
    for (int b = 0; b < 2; b++)
      words[b] = random_word();
    table_write(1, 127, 2, words);
    error_model += 9;
    command_queue.push_back(table_header(OP_TABLE_READ, 2, 100, 29));
    error_model++;
    command_queue.push_back(table_header(OP_TABLE_READ, 3, 1, 128));
    error_model++;
    check_error_count("after table headers beyond bin 127");
    for (int i = 0; i < 3; i++)
      command_queue.push_back(data_word(16'($urandom()), 15'($urandom())));
    error_model += 3;
    command_queue.push_back(reg_header(OP_REG_WRITE, REG_CONTROL, 16'h0003));
    command_queue.push_back(data_word(16'h1234, 15'h0000));
    error_model++;
    check_error_count("after stray data words");

    // a header cuts a TABLE_WRITE after two of its three bins
    for (int b = 0; b < 3; b++)
      words[b] = random_word();
    command_queue.push_back(table_header(OP_TABLE_WRITE, 2, 10, 3));
    for (int i = 0; i < 10; i++)
      command_queue.push_back(data_word(words[i / 4][16 * (i % 4) +: 16], 15'($urandom())));
    error_model++;
    table_model[2][10] = words[0];
    table_model[2][11] = words[1];
    check_error_count("after a header inside a TABLE_WRITE");
    check_table_range(2, 9, 5, "after a cut TABLE_WRITE");

    // ignored header bits
    words[0] = random_word();
    command_queue.push_back(table_header(OP_TABLE_WRITE, 3, 64, 1) | 32'h0380_FF80);
    for (int field = 0; field < 4; field++)
      command_queue.push_back(data_word(words[0][16 * field +: 16], 15'h7FFF));
    table_model[3][64] = words[0];
    command_queue.push_back(table_header(OP_TABLE_READ, 3, 64, 1) | 32'h0380_FF80);
    wait_responses(4);
    for (int i = 0; i < 4; i++) begin
      logic [31:0] word;
      word = response_queue.pop_front();
      if (!response_ok(word, OP_TABLE_READ, i) || word[15:0] !== words[0][16 * i +: 16])
        fail($sformatf("TABLE_READ with ignored bits set: word %0d is %h", i, word));
    end
    check_error_count("after headers with ignored bits set");

    // whole table in packets of random length
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 128; b++)
        table_model[k][b] = random_word();
    for (int k = 0; k < 4; k++) begin
      first = 0;
      while (first < 128) begin
        count = $urandom_range((128 - first < 40) ? 128 - first : 40, 1);
        table_write_model(k, first, count);
        first += count;
      end
    end
    sync_link();

    // readback under each ready pattern
    ready_pattern = READY_ALWAYS;
    check_table("ready always high");
    ready_pattern = READY_RANDOM;
    check_table("ready random");
    ready_pattern = READY_STALLS;
    check_table("ready with long stalls");
    ready_pattern = READY_RANDOM;
    command_gap_percent = 30;
    for (int i = 0; i < 24; i++) begin
      first = $urandom_range(127);
      count = $urandom_range(128 - first, 1);
      check_table_range($urandom_range(3), first, count, "random range");
    end
    command_gap_percent = 0;

    // single words with ready high are taken once
    ready_pattern = READY_ALWAYS;
    for (int i = 0; i < 16; i++) begin
      reg_read(REG_ID, value);
      seq_cycles(20);
      check_no_responses("after a single REG_READ");
    end

    // response FIFO full, then command FIFO full, then both drained
    ready_pattern = READY_LOW;
    taken_before = commands_taken;
    command_queue.push_back(table_header(OP_TABLE_READ, 0, 0, 128));
    for (int i = 0; i < 40; i++)
      command_queue.push_back(reg_header(OP_REG_READ, REG_ID, 16'h0000));
    seq_cycles(3000);
    $display("link stalled: %0d command words taken, %0d waiting", commands_taken - taken_before, command_queue.size());
    if (seq_rsp_valid !== 1'b1)
      fail("seq_rsp_valid is not held while seq_rsp_ready is low");
    if (seq_cmd_ready !== 1'b0 || command_queue.size() == 0)
      fail("seq_cmd_ready stays high while the response path is stalled");
    if (response_queue.size() != 0)
      fail("response words were taken while seq_rsp_ready was low");
    ready_pattern = READY_ALWAYS;
    wait_responses(512 + 40);
    for (int i = 0; i < 512; i++) begin
      logic [31:0] word;
      word = response_queue.pop_front();
      if (!response_ok(word, OP_TABLE_READ, i) || word[15:0] !== table_model[0][i / 4][16 * (i % 4) +: 16])
        fail($sformatf("stalled TABLE_READ word %0d is %h", i, word));
    end
    for (int i = 0; i < 40; i++) begin
      logic [31:0] word;
      word = response_queue.pop_front();
      if (!response_ok(word, OP_REG_READ, 0) || word[15:0] !== ID_VALUE)
        fail($sformatf("REG_READ after the stall gives %h", word));
    end
    seq_cycles(50);
    if (seq_rsp_valid !== 1'b0)
      fail("seq_rsp_valid stays high with the response FIFO empty");
    check_no_responses("after the drained stall");

    check_error_count("at the end");
    check_registers(256, "at the end");
    end_test();
  endtask

  task automatic test_readback();
    logic [15:0] value;
    start_test("readback", 3.0e6);
    reset_both(MIN_RESET_NS);
    measure_latency();
    source = SOURCE_TONE;
    reference_on = 1'b1;

    // long bursts under random patterns and gaps
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < 128; b++)
        table_model[k][b] = random_word();
    for (int k = 0; k < 4; k++)
      table_write_model(k, 0, 128);
    for (int round = 0; round < 3; round++) begin
      ready_pattern = ready_t'(round);
      command_gap_percent = 20 * round;
      for (int k = 0; k < 4; k++)
        command_queue.push_back(table_header(OP_TABLE_READ, k, 0, 128));
      wait_responses(2048);
      for (int i = 0; i < 2048; i++) begin
        logic [31:0] word;
        word = response_queue.pop_front();
        if (!response_ok(word, OP_TABLE_READ, i % 512) ||
            word[15:0] !== table_model[i / 512][(i % 512) / 4][16 * (i % 4) +: 16])
          fail($sformatf("back-to-back TABLE_READ word %0d is %h", i, word));
      end
    end
    ready_pattern = READY_ALWAYS;
    command_gap_percent = 0;

    // PACKET_ERROR_COUNT saturates
    for (int i = 0; i < 65540; i++)
      command_queue.push_back(data_word(16'(i), 15'(i)));
    wait_commands_sent();
    reg_read(REG_PACKET_ERROR_COUNT, value);
    if (value !== 16'hFFFF)
      fail($sformatf("PACKET_ERROR_COUNT reads %h after 65540 stray words", value));
    register_model[REG_PACKET_ERROR_COUNT] = 16'hFFFF;
    check_registers(48, "after the counter saturated");
    check_table("after the counter saturated");
    end_test();
  endtask
