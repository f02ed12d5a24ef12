`timescale 1ns/1ps

module held_beat_tb;
  import ece_tb_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam real FAST_PERIOD = 5.555;
  localparam real SLOW_PERIOD = 6.451;
  localparam int FILL_SLOT = 2;
  localparam int BUILD_SOURCE = 0;
  localparam int HOLD_CYCLES = 600;
  localparam real HOLD_TIME = 4000.0;
  localparam int DRAIN_CYCLES = 4000;
  localparam int GROUPS = 3;
  localparam int HELD = 2;
  localparam int SKID_BEATS = 3;
  localparam int MESSAGE_LIMIT = 8;
  localparam int SWEEP_FIRST = 0;
  localparam int SWEEP_LAST = 15;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic [9:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [6:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_frame;
  wire [8:0] scan_out;

  ec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // The core period is changed only while core_rst_n is low, so the design never sees the step.
  real core_period = FAST_PERIOD;
  real core_high = 2.777;
  real core_low = 2.778;

  initial begin
    forever begin
      core_high = $floor(core_period * 500.0) / 1000.0;
      core_low = core_period - core_high;
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #(7.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(3_000_000.0);
    $fatal(1, "BENCH FAIL: watchdog after 3000 us");
  end

  // failures, counted per case and in all
  int failures = 0;
  int case_failures = 0;
  string case_name = "start";
  string case_results [$];

  function automatic void fail(string message);
    failures++;
    case_failures++;
    if (case_failures <= MESSAGE_LIMIT)
      $display("BENCH FAIL at %0.3f ns: case %s: %s", $realtime, case_name, message);
  endfunction

  int core_edge = 0;
  bit running = 1'b0;

  always @(posedge core_clk)
    core_edge++;

  // west source, one beat a cycle from a queue
  source_beat_t source_queue [$];
  source_beat_t presented;
  bit presenting = 1'b0;
  int presented_at = 0;
  int taken_group [$];
  int taken_offered [$];
  int taken_edge [$];

  always @(negedge core_clk) begin
    if (!presenting && source_queue.size() > 0) begin
      presented = source_queue.pop_front();
      presenting = 1'b1;
      presented_at = core_edge + 1;
    end
    s_axis_tvalid = presenting;
    s_axis_tdata = presenting ? presented.data : '0;
    s_axis_tuser = presenting ? presented.user : '0;
    s_axis_tlast = presenting && presented.last;
    if (presenting && s_axis_tready === 1'b1) begin
      taken_group.push_back(presented.group);
      taken_offered.push_back(presented_at);
      taken_edge.push_back(core_edge + 1);
      presenting = 1'b0;
    end
  end

  // east sink, ready as east_ready says
  typedef struct {
    logic [255:0] data;
    logic [6:0] user;
    bit last;
    int taken_at;
  } result_beat_t;

  bit east_ready = 1'b1;
  result_beat_t results [$];

  always @(negedge core_clk) begin
    m_axis_tready = east_ready;
    if (running && m_axis_tvalid !== 1'b0) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      else if (east_ready)
        results.push_back('{m_axis_tdata, m_axis_tuser, m_axis_tlast, core_edge + 1});
    end
  end

  // ring frames
  realtime word3_time;

  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value, output logic [1:0] status);
    logic [16:0] words [4];
    logic [16:0] reply [4];
    words[0] = {1'b1, 8'h00, write, 7'h00};
    words[1] = {1'b0, 8'h00, address};
    words[2] = {1'b0, data};
    words[3] = {1'b0, 16'h0000};
    for (int w = 0; w <= 4; w++) begin
      @(negedge ring_clk);
      if (w > 0)
        reply[w - 1] = {ring_out_frame, ring_out_data};
      {ring_in_frame, ring_in_data} = (w < 4) ? words[w] : 17'h00000;
      if (w == 3)
        word3_time = $realtime + RING_PERIOD / 2.0;
    end
    if (reply[0] !== {1'b1, 8'hff, write, 7'h00} || reply[1] !== words[1] || reply[3][16:2] !== '0)
      fail($sformatf("ring frame to 0x%02h came back as %h %h %h %h", address, reply[0], reply[1], reply[2],
                     reply[3]));
    value = reply[2][15:0];
    status = reply[3][1:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    logic [1:0] status;
    ring_frame(1'b1, address, data, value, status);
    if (status !== RING_ACCEPTED)
      fail($sformatf("ring write of 0x%02h: status %0d", address, status));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [1:0] status;
    ring_frame(1'b0, address, 16'h0000, value, status);
    if (status !== RING_ACCEPTED)
      fail($sformatf("ring read of 0x%02h: status %0d", address, status));
  endtask

  // core commands
  logic [15:0] argument_shadow [4] = '{16'h0000, 16'h0000, 16'h0000, 16'h0000};
  int command_edge = 0;

  task automatic write_arguments(input logic [63:0] argument);
    for (int w = 0; w < 4; w++)
      if (argument_shadow[w] !== argument[16 * w +: 16]) begin
        ring_write(REG_ARG0 + 8'(w), argument[16 * w +: 16]);
        argument_shadow[w] = argument[16 * w +: 16];
      end
  endtask

  task automatic issue(input logic [3:0] opcode, input int slot, input int strip);
    logic [15:0] value;
    logic [1:0] status;
    forever begin
      ring_frame(1'b1, REG_COMMAND, {4'h0, 5'(strip), 3'(slot), opcode}, value, status);
      if (status === RING_ACCEPTED)
        break;
      if (status !== RING_BUSY) begin
        fail($sformatf("COMMAND opcode %0d slot %0d: status %0d", opcode, slot, status));
        return;
      end
    end
    command_edge = core_edge;
  endtask

  task automatic await_answer(output logic [63:0] answer, output bit error, input bit read_answer);
    logic [15:0] value;
    realtime limit;
    limit = $realtime + 100_000.0;
    do begin
      ring_read(REG_STATUS, value);
      if ($realtime > limit) begin
        fail("no answer to a core command");
        break;
      end
    end while (value[ST_CMD_PENDING] !== 1'b0);
    if (value[ST_ANS_VALID] !== 1'b1)
      fail($sformatf("STATUS %h after a command", value));
    error = value[ST_ANS_ERROR];
    answer = '0;
    for (int w = 0; w < 4 && read_answer; w++) begin
      ring_read(REG_ANSWER0 + 8'(w), value);
      answer[16 * w +: 16] = value;
    end
  endtask

  task automatic command(input logic [3:0] opcode, input int slot, input int strip, input logic [63:0] argument,
                         input bit read_answer, output logic [63:0] answer, output bit error);
    write_arguments(argument);
    issue(opcode, slot, strip);
    await_answer(answer, error, read_answer);
  endtask

  task automatic command_ok(input logic [3:0] opcode, input int slot, input int strip, input logic [63:0] argument);
    logic [63:0] answer;
    bit error;
    command(opcode, slot, strip, argument, 1'b0, answer, error);
    if (error)
      fail($sformatf("command opcode %0d slot %0d strip %0d answered with error", opcode, slot, strip));
  endtask

  // core state as the bench expects it
  Random rng;
  logic [63:0] coefficient [SLOTS][STRIPS];
  int slot_rows [SLOTS];

  task automatic coef_write(input int slot, input int strip, input logic [63:0] word);
    command_ok(CMD_COEF_WRITE, slot, strip, word);
    coefficient[slot][strip] = word;
  endtask

  task automatic geometry_write(input int data_strips, input int parity_strips);
    command_ok(CMD_GEOMETRY_WRITE, 0, 0, {52'h0, 4'(parity_strips), 2'b00, 6'(data_strips)});
  endtask

  task automatic load_slots();
    for (int s = 0; s < SLOTS; s++)
      command_ok(CMD_SLOT_WRITE, s, 0, {59'h0, 1'b1, 4'(slot_rows[s])});
  endtask

  // Slot 0 holds the Cauchy encode words of 24 + 8, as the source of decode builds, and every other slot random words.
  task automatic load_coefficients();
    for (int s = 0; s < SLOTS; s++)
      for (int j = 0; j < STRIPS; j++)
        coef_write(s, j, s == BUILD_SOURCE ? encode_slot_word(24, 8, j) : rng.next());
  endtask

  task automatic core_reset(input real period);
    logic [15:0] value;
    @(negedge core_clk);
    running = 1'b0;
    core_rst_n = 1'b0;
    source_queue.delete();
    presenting = 1'b0;
    east_ready = 1'b1;
    repeat (4)
      @(negedge core_clk);
    core_period = period;
    repeat (40)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4)
      @(negedge core_clk);
    running = 1'b1;
    do
      ring_read(REG_STATUS, value);
    while (value[ST_CORE_IN_RESET] !== 1'b0);
  endtask

  // groups of the present case
  int group_slot [GROUPS];
  int group_size [GROUPS];
  int group_strip [GROUPS][STRIPS];
  logic [2047:0] group_data [GROUPS][STRIPS];

  function automatic void new_group(int g, int slot);
    group_slot[g] = slot;
    group_size[g] = 0;
  endfunction

  function automatic void add_strip(int g, int strip);
    group_strip[g][group_size[g]] = strip;
    group_data[g][group_size[g]] = rng.strip();
    group_size[g]++;
  endfunction

  function automatic void queue_group(int g, int operation);
    source_beat_t beat;
    for (int p = 0; p < group_size[g]; p++)
      for (int o = 0; o < OFFSETS; o++) begin
        beat.data = group_data[g][p][256 * o +: 256];
        beat.user = {2'(operation), 3'(group_slot[g]), 5'(group_strip[g][p])};
        beat.last = p == group_size[g] - 1 && o == OFFSETS - 1;
        beat.gap = 0;
        beat.group = g;
        source_queue.push_back(beat);
      end
  endfunction

  // expected beats, in the order in which they must leave
  expected_beat_t expected [$];

  function automatic logic [255:0] reference(int g, int row, int offset);
    logic [255:0] value;
    value = '0;
    for (int p = 0; p < group_size[g]; p++)
      for (int b = 0; b < 32; b++)
        value[8 * b +: 8] ^= gf_mul(coefficient[group_slot[g]][group_strip[g][p]][8 * row +: 8],
                                    group_data[g][p][256 * offset + 8 * b +: 8]);
    return value;
  endfunction

  function automatic void expect_group(int g, int count, int error);
    expected_beat_t beat;
    for (int o = 0; o < OFFSETS; o++)
      for (int r = 0; r < count; r++) begin
        beat.data = error == CLEAR ? reference(g, r, o) : '0;
        beat.row = r;
        beat.offset = o;
        beat.last = o == OFFSETS - 1 && r == count - 1;
        beat.error = error;
        beat.group = g;
        expected.push_back(beat);
      end
  endfunction

  function automatic void clear_logs();
    results.delete();
    expected.delete();
    taken_group.delete();
    taken_offered.delete();
    taken_edge.delete();
  endfunction

  function automatic int first_taken(int g);
    foreach (taken_group[i])
      if (taken_group[i] == g)
        return i;
    return -1;
  endfunction

  // Results are cut into groups at TLAST and each group is held to its expected beats: count, then row, offset,
  // TLAST, error bit and clean data beat by beat.
  function automatic void check_results();
    int want_first;
    int got_first;
    want_first = 0;
    got_first = 0;
    while (want_first < expected.size()) begin
      int g;
      int want_count;
      int got_count;
      int errors;
      int wrong;
      string first_wrong;
      g = expected[want_first].group;
      want_count = 0;
      while (want_first + want_count < expected.size() && expected[want_first + want_count].group == g)
        want_count++;
      got_count = 0;
      errors = 0;
      while (got_first + got_count < results.size()) begin
        errors += int'(results[got_first + got_count].user[6] === 1'b1);
        got_count++;
        if (results[got_first + got_count - 1].last)
          break;
      end
      if (got_count != want_count) begin
        string error_bits;
        if (expected[want_first].error == SET)
          error_bits = "on every beat";
        else if (expected[want_first].error == CLEAR)
          error_bits = "on none";
        else
          error_bits = "on any";
        fail($sformatf("group %0d: %0d beats with %0d error bits, expected %0d beats with the error bit %s", g,
                       got_count, errors, want_count, error_bits));
      end else begin
        wrong = 0;
        for (int i = 0; i < want_count; i++) begin
          expected_beat_t want;
          result_beat_t got;
          string problem;
          want = expected[want_first + i];
          got = results[got_first + i];
          problem = "";
          if (got.user[2:0] != 3'(want.row) || got.user[5:3] != 3'(want.offset) || got.last != want.last)
            problem = $sformatf("row %0d offset %0d TLAST %b", got.user[2:0], got.user[5:3], got.last);
          else if (want.error == SET && got.user[6] !== 1'b1)
            problem = "error bit clear";
          else if (want.error == CLEAR && got.user[6] !== 1'b0)
            problem = "error bit set";
          else if (want.error == CLEAR && got.data !== want.data)
            problem = "data differ from the model";
          if (problem != "") begin
            if (wrong == 0)
              first_wrong = $sformatf("row %0d offset %0d: %s", want.row, want.offset, problem);
            wrong++;
          end
        end
        if (wrong > 0)
          fail($sformatf("group %0d: %0d of %0d beats wrong, first at %s", g, wrong, want_count, first_wrong));
      end
      want_first += want_count;
      got_first += got_count;
    end
    if (got_first < results.size())
      fail($sformatf("%0d result beats after the last group", results.size() - got_first));
  endfunction

  // beats after the earlier groups, with the error bit counted
  function automatic string last_group_summary(int earlier);
    int beats;
    int errors;
    beats = 0;
    errors = 0;
    for (int i = earlier; i < results.size(); i++) begin
      beats++;
      errors += int'(results[i].user[6] === 1'b1);
    end
    return $sformatf("%0d beats, %0d with the error bit", beats, errors);
  endfunction

  task automatic wait_results(input int limit);
    int start;
    start = core_edge;
    while (results.size() < expected.size() && core_edge - start < limit)
      @(negedge core_clk);
    if (results.size() < expected.size())
      fail($sformatf("time-out after %0d cycles with %0d of %0d result beats", limit, results.size(),
                     expected.size()));
    repeat (100)
      @(negedge core_clk);
    if (source_queue.size() > 0 || presenting)
      fail($sformatf("%0d source beats never accepted", source_queue.size() + int'(presenting)));
  endtask

  task automatic start_case(input string name, input real period, input int data_strips, input int parity_strips);
    case_name = name;
    case_failures = 0;
    core_reset(period);
    clear_logs();
    geometry_write(data_strips, parity_strips);
    load_slots();
  endtask

  task automatic end_case();
    string verdict;
    if (case_failures == 0)
      verdict = "PASS";
    else
      verdict = $sformatf("FAIL (%0d failures)", case_failures);
    $display("[%0.3f ns] case %s: %s", $realtime, case_name, verdict);
    case_results.push_back($sformatf("%s: %s", case_name, verdict));
  endtask

  // With m_axis_tready low, two groups of 32 strips fill both banks and cannot be read out, so the first beat of the
  // held group is accepted at edge A and then waits in the ingest.
  task automatic fill_and_hold(input int fill_modulus, output int first_edge);
    int first;
    int start;
    east_ready = 1'b0;
    for (int g = 0; g < HELD; g++) begin
      new_group(g, FILL_SLOT);
      for (int p = 0; p < STRIPS; p++)
        add_strip(g, p % fill_modulus);
      expect_group(g, slot_rows[FILL_SLOT], CLEAR);
      queue_group(g, OP_ENCODE);
    end
    queue_group(HELD, OP_ENCODE);
    start = core_edge;
    first = -1;
    while (first < 0 && core_edge - start < 2000) begin
      @(negedge core_clk);
      first = first_taken(HELD);
    end
    if (first < 0) begin
      fail("first beat of the held group not accepted");
      first_edge = core_edge;
      return;
    end
    first_edge = taken_edge[first];
    if (first != 2 * STRIPS * OFFSETS)
      fail($sformatf("%0d filling beats accepted before the held group, expected %0d", first, 2 * STRIPS * OFFSETS));
  endtask

  // m_axis_tready high from here on, then every beat checked
  task automatic open_east(input int first_edge);
    int release_edge;
    int early;
    @(negedge core_clk);
    east_ready = 1'b1;
    release_edge = core_edge + 1;
    wait_results(DRAIN_CYCLES);
    early = 0;
    foreach (taken_group[i])
      if (taken_group[i] == HELD && taken_edge[i] < release_edge)
        early++;
    if (early > SKID_BEATS)
      fail($sformatf("held group not held: %0d of its beats accepted before m_axis_tready rose", early));
    check_results();
    $display("[%0.3f ns] case %s: first beat at edge A = %0d, COMMAND at A+%0d, m_axis_tready at A+%0d, %s %s",
             $realtime, case_name, first_edge, command_edge - first_edge, release_edge - first_edge,
             $sformatf("%0d beats taken before it,", early),
             $sformatf("held group %s", last_group_summary(2 * OFFSETS * slot_rows[FILL_SLOT])));
  endtask

  task automatic wait_cycles_after(input int first_edge, input int cycles);
    while (core_edge < first_edge + cycles)
      @(negedge core_clk);
  endtask

  // SLOT_WRITE of the held group's slot while its first beat waits
  task automatic case_slot_write(input string name, input logic [15:0] argument);
    int first_edge;
    logic [63:0] answer;
    bit error;
    for (int s = 0; s < SLOTS; s++)
      slot_rows[s] = 8;
    slot_rows[1] = 7;
    start_case(name, FAST_PERIOD, 24, 8);
    new_group(HELD, 1);
    add_strip(HELD, 4);
    add_strip(HELD, 22);
    fill_and_hold(STRIPS, first_edge);
    expect_group(HELD, 7, CLEAR);
    wait_cycles_after(first_edge, HOLD_CYCLES);
    ring_write(REG_ARG0, argument);
    argument_shadow[0] = argument;
    command(CMD_SLOT_WRITE, 1, 0, {48'h0, argument}, 1'b1, answer, error);
    if (error || answer !== 64'h0)
      fail($sformatf("SLOT_WRITE answered %h, error %b", answer, error));
    open_east(first_edge);
    end_case();
  endtask

  // GEOMETRY_WRITE that brings the held group's strip index into the code after its first beats were accepted
  task automatic case_geometry_write(input string name);
    int first_edge;
    logic [63:0] answer;
    bit error;
    for (int s = 0; s < SLOTS; s++)
      slot_rows[s] = 8;
    slot_rows[0] = 7;
    start_case(name, FAST_PERIOD, 4, 4);
    new_group(HELD, 0);
    add_strip(HELD, 21);
    fill_and_hold(8, first_edge);
    expect_group(HELD, 7, SET);
    wait_cycles_after(first_edge, HOLD_CYCLES);
    command(CMD_GEOMETRY_WRITE, 0, 0, {52'h0, 4'd8, 2'b00, 6'd24}, 1'b1, answer, error);
    if (error || answer !== 64'h0)
      fail($sformatf("GEOMETRY_WRITE answered %h, error %b", answer, error));
    open_east(first_edge);
    end_case();
  endtask

  // COEF_WRITE or DECODE_BUILD to the held group's slot while its first beat waits
  task automatic case_slot_command(input string name, input logic [3:0] opcode, input int slot, input int rows,
                                   input int source, input bit build_fails);
    int first_edge;
    logic [63:0] answer;
    logic [63:0] word;
    bit error;
    for (int s = 0; s < SLOTS; s++)
      slot_rows[s] = 8;
    slot_rows[slot] = rows;
    start_case(name, SLOW_PERIOD, 24, 8);
    new_group(HELD, slot);
    add_strip(HELD, 21);
    add_strip(HELD, 10);
    fill_and_hold(STRIPS, first_edge);
    expect_group(HELD, rows, SET);
    wait_cycles_after(first_edge, int'($ceil(HOLD_TIME / core_period)));
    if (opcode == CMD_COEF_WRITE) begin
      word = coefficient[slot][21] ^ 64'h0102_0408_1020_4080;
      command(CMD_COEF_WRITE, slot, 21, word, 1'b1, answer, error);
      coefficient[slot][21] = word;
      if (error || answer !== 64'h0)
        fail($sformatf("COEF_WRITE answered %h, error %b", answer, error));
    end else begin
      command(CMD_DECODE_BUILD, slot, 0, {29'h0, 3'(source), 32'h0000_0101}, 1'b1, answer, error);
      if (build_fails && !error)
        fail($sformatf("DECODE_BUILD from slot %0d to itself answered %h without error", slot, answer));
      if (!build_fails && (error || answer[3:0] != 4'd2))
        fail($sformatf("DECODE_BUILD of slot %0d from slot %0d answered %h, error %b", slot, source, answer, error));
      for (int j = 0; j < STRIPS; j++)
        coefficient[slot][j] = 'x;
    end
    open_east(first_edge);
    end_case();
  endtask

  // A COEF_WRITE whose COMMAND frame lands in each core cycle around the first beat of a one-strip group on its slot,
  // with the banks empty. A group that waited at ingest must use the new word without the error bit. The others
  // either went before the command, with old words or in error, or after it, with new words.
  task automatic case_command_first(input string name);
    int slot;
    int held_trials;
    int count;
    logic [63:0] old_word;
    logic [63:0] new_word;
    realtime start;
    for (int s = 0; s < SLOTS; s++)
      slot_rows[s] = 8;
    slot = 3;
    slot_rows[slot] = 3;
    count = slot_rows[slot];
    start_case(name, SLOW_PERIOD, 24, 8);
    held_trials = 0;
    for (int shift = SWEEP_FIRST; shift <= SWEEP_LAST; shift++) begin
      int stall;
      bit any_error;
      bit all_old;
      bit all_new;
      clear_logs();
      new_group(0, slot);
      add_strip(0, 10);
      old_word = coefficient[slot][10];
      new_word = old_word ^ 64'h0000_0000_0003_0201;
      write_arguments(new_word);
      @(negedge ring_clk);
      start = $realtime;
      fork
        begin
          logic [63:0] answer;
          bit error;
          repeat (8)
            @(negedge ring_clk);
          issue(CMD_COEF_WRITE, slot, 10);
          await_answer(answer, error, 1'b0);
          if (error)
            fail($sformatf("COEF_WRITE at shift %0d answered with error", shift));
        end
        begin
          #(start + 12.5 * RING_PERIOD + (shift - 1) * core_period - $realtime);
          @(negedge core_clk);
          queue_group(0, OP_ENCODE);
        end
      join
      expect_group(0, count, EITHER);
      wait_results(1000);
      stall = 0;
      foreach (taken_edge[i])
        stall += taken_edge[i] - taken_offered[i];
      any_error = 1'b0;
      all_old = 1'b1;
      all_new = 1'b1;
      foreach (results[i]) begin
        any_error |= results[i].user[6];
        coefficient[slot][10] = old_word;
        all_old &= results[i].data === reference(0, i % count, i / count);
        coefficient[slot][10] = new_word;
        all_new &= results[i].data === reference(0, i % count, i / count);
      end
      check_results();
      if (stall > 0) begin
        held_trials++;
        if (any_error || !all_new)
          fail($sformatf("shift %0d: group waited %0d cycles at ingest, error %b, new words %b", shift, stall,
                         any_error, all_new));
      end else if (!any_error && !all_old && !all_new)
        fail($sformatf("shift %0d: clean group mixes old and new words", shift));
      else if (any_error && results.size() > 0 && results[results.size() - 1].user[6] !== 1'b1)
        fail($sformatf("shift %0d: TLAST beat of a group in error has the error bit clear", shift));
      $display("[%0.3f ns] case %s: shift %0d, stall %0d, error %b, old %b, new %b", $realtime, case_name, shift,
               stall, any_error, all_old, all_new);
    end
    if (held_trials == 0)
      fail($sformatf("none of %0d COEF_WRITE commands held the group at ingest", SWEEP_LAST - SWEEP_FIRST + 1));
    end_case();
  endtask

  initial begin
    int seed;
    logic [15:0] value;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    gf_setup();
    for (int s = 0; s < SLOTS; s++)
      slot_rows[s] = 8;

    // Both resets fall after time 0, so that the asynchronous resets see an edge from any start state.
    #(1.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(200.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge core_clk);
    running = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    do
      ring_read(REG_STATUS, value);
    while (value[ST_CORE_IN_RESET] !== 1'b0);

    // the coefficient memory keeps its words over the core resets of the cases
    case_name = "coefficients";
    load_coefficients();
    if (failures != 0)
      case_results.push_back("coefficients: FAIL");

    case_slot_write("1 SLOT_WRITE rows 3 while held", 16'h0013);
    case_slot_write("1b SLOT_WRITE invalid while held", 16'h0003);
    case_geometry_write("2 GEOMETRY_WRITE 24+8 while held");
    case_slot_command("3 COEF_WRITE while held", CMD_COEF_WRITE, 1, 3, 0, 1'b0);
    case_slot_command("3b DECODE_BUILD while held", CMD_DECODE_BUILD, 5, 3, BUILD_SOURCE, 1'b0);
    case_slot_command("3c failing DECODE_BUILD while held", CMD_DECODE_BUILD, 4, 8, 4, 1'b1);
    case_command_first("control COEF_WRITE before the first beat");

    foreach (case_results[i])
      $display("  %s", case_results[i]);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
