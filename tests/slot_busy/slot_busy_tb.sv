`timescale 1ns/1ps

module slot_busy_tb;
  import ece_tb_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam int DATA_STRIPS = 4;
  localparam int PARITY_STRIPS = 2;
  localparam int SWEEP_FIRST = -16;
  localparam int SWEEP_LAST = 16;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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

  // clocks
  real core_period = 6.451;
  real core_high;
  real core_low;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  end

  initial begin
    #(7.3);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #(2_000_000.0);
    $fatal(1, "BENCH FAIL: watchdog after 2000 us");
  end

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  int core_edge = 0;
  bit running = 1'b0;

  always @(posedge core_clk)
    core_edge++;

  // west source, one beat a cycle from a queue
  typedef struct {
    logic [255:0] data;
    logic [9:0] user;
    bit last;
  } source_beat_t;

  source_beat_t source_queue [$];
  int beat_offered [$];
  int beat_accepted [$];
  realtime beat_accepted_time [$];

  initial begin
    source_beat_t beat;
    bit presenting;
    int offered;
    presenting = 1'b0;
    forever begin
      @(negedge core_clk);
      if (!presenting && source_queue.size() > 0) begin
        beat = source_queue.pop_front();
        presenting = 1'b1;
        offered = core_edge + 1;
      end
      s_axis_tvalid = presenting;
      s_axis_tdata = presenting ? beat.data : '0;
      s_axis_tuser = presenting ? beat.user : '0;
      s_axis_tlast = presenting && beat.last;
      if (presenting && s_axis_tready === 1'b1) begin
        beat_offered.push_back(offered);
        beat_accepted.push_back(core_edge + 1);
        beat_accepted_time.push_back($realtime + core_low);
        presenting = 1'b0;
      end
    end
  end

  // east sink, always ready
  typedef struct {
    logic [255:0] data;
    logic [6:0] user;
    bit last;
  } result_beat_t;

  result_beat_t results [$];

  always @(negedge core_clk) begin
    if (running && m_axis_tvalid !== 1'b0) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      results.push_back('{m_axis_tdata, m_axis_tuser, m_axis_tlast});
    end
  end

  // ring frames, with the time of the ring_clk edge that takes word 3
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
      fail($sformatf("ring frame to 0x%02h came back as %h %h %h %h", address, reply[0], reply[1], reply[2], reply[3]));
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
  realtime command_time;
  realtime answer_time;
  event command_sent;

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
    command_time = word3_time;
    ->command_sent;
  endtask

  task automatic await_answer(output logic [63:0] answer, output bit error, input bit read_answer = 1'b1);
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
    answer_time = word3_time;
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
                         output logic [63:0] answer, output bit error);
    write_arguments(argument);
    issue(opcode, slot, strip);
    await_answer(answer, error);
  endtask

  task automatic command_ok(input logic [3:0] opcode, input int slot, input int strip, input logic [63:0] argument);
    logic [63:0] answer;
    bit error;
    command(opcode, slot, strip, argument, answer, error);
    if (error)
      fail($sformatf("command opcode %0d slot %0d strip %0d answered with error", opcode, slot, strip));
  endtask

  // core state as the bench expects it
  logic [63:0] coefficient [SLOTS][STRIPS];
  int rows [SLOTS];
  bit encode_loaded [SLOTS];

  task automatic coef_write(input int slot, input int strip, input logic [63:0] word);
    command_ok(CMD_COEF_WRITE, slot, strip, word);
    coefficient[slot][strip] = word;
  endtask

  task automatic slot_write(input int slot, input int count);
    command_ok(CMD_SLOT_WRITE, slot, 0, {59'h0, 1'b1, 4'(count)});
    rows[slot] = count;
  endtask

  task automatic load_encode(input int slot);
    for (int j = 0; j < DATA_STRIPS + PARITY_STRIPS; j++)
      coef_write(slot, j, encode_slot_word(DATA_STRIPS, PARITY_STRIPS, j));
    slot_write(slot, PARITY_STRIPS);
    encode_loaded[slot] = 1'b1;
  endtask

  // stripe of the code, parities from the Cauchy rows
  Random rng;
  logic [2047:0] stripe [STRIPS];

  function automatic void fill_stripe();
    for (int j = 0; j < DATA_STRIPS; j++)
      stripe[j] = rng.strip();
    for (int q = 0; q < PARITY_STRIPS; q++) begin
      stripe[DATA_STRIPS + q] = '0;
      for (int j = 0; j < DATA_STRIPS; j++)
        stripe[DATA_STRIPS + q] ^= gf_scale(cauchy(PARITY_STRIPS, q, j), stripe[j]);
    end
  endfunction

  // groups
  int group_strip [STRIPS];
  int group_size;

  function automatic void queue_beats(int slot, int operation, int first, int last, bit with_tlast);
    source_beat_t beat;
    for (int i = first; i <= last; i++) begin
      beat.data = stripe[group_strip[i / OFFSETS]][256 * (i % OFFSETS) +: 256];
      beat.user = {2'(operation), 3'(slot), 5'(group_strip[i / OFFSETS])};
      beat.last = with_tlast && i == OFFSETS * group_size - 1;
      source_queue.push_back(beat);
    end
  endfunction

  function automatic void clear_logs();
    beat_offered.delete();
    beat_accepted.delete();
    beat_accepted_time.delete();
  endfunction

  // cycles in which a beat was offered and not taken
  function automatic int stall_cycles();
    int stall;
    stall = 0;
    foreach (beat_accepted[i])
      stall += beat_accepted[i] - beat_offered[i];
    return stall;
  endfunction

  task automatic wait_sent();
    while (source_queue.size() > 0 || s_axis_tvalid === 1'b1)
      @(negedge core_clk);
  endtask

  task automatic wait_results(input int count, input string what);
    int start;
    start = core_edge;
    while (results.size() < count) begin
      @(negedge core_clk);
      if (core_edge - start > 5000) begin
        fail($sformatf("%s: %0d of %0d result beats", what, results.size(), count));
        return;
      end
    end
    repeat (20)
      @(negedge core_clk);
    if (results.size() != count)
      fail($sformatf("%s: %0d result beats, expected %0d", what, results.size(), count));
  endtask

  // expected row r at offset o of the group on a slot
  function automatic logic [255:0] expected_beat(int slot, int row, int offset);
    logic [255:0] value;
    value = '0;
    for (int p = 0; p < group_size; p++)
      for (int b = 0; b < 32; b++)
        value[8 * b +: 8] ^= gf_mul(coefficient[slot][group_strip[p]][8 * row +: 8],
                                    stripe[group_strip[p]][256 * offset + 8 * b +: 8]);
    return value;
  endfunction

  // every beat in offset-major order, row and offset fields and TLAST
  function automatic void check_order(int count, string what);
    for (int i = 0; i < results.size(); i++) begin
      int row;
      int offset;
      row = i % count;
      offset = i / count;
      if (results[i].user[2:0] != 3'(row) || results[i].user[5:3] != 3'(offset)
          || results[i].last !== (i == OFFSETS * count - 1))
        fail($sformatf("%s: beat %0d has row %0d offset %0d TLAST %b", what, i, results[i].user[2:0],
                       results[i].user[5:3], results[i].last));
    end
  endfunction

  function automatic void check_clean(int slot, int count, string what);
    check_order(count, what);
    foreach (results[i]) begin
      if (results[i].user[6] !== 1'b0)
        fail($sformatf("%s: error bit on row %0d offset %0d", what, i % count, i / count));
      else if (results[i].data !== expected_beat(slot, i % count, i / count))
        fail($sformatf("%s: data of row %0d offset %0d", what, i % count, i / count));
    end
  endfunction

  function automatic void check_error(int count, string what);
    check_order(count, what);
    foreach (results[i])
      if (results[i].user[6] !== 1'b1)
        fail($sformatf("%s: error bit clear on row %0d offset %0d", what, i % count, i / count));
  endfunction

  // A command while the group waits for its TLAST beat, so that every read of the group follows it. A COEF_WRITE
  // writes the word already there, so later groups keep their expected results.
  task automatic group_under_command(input int slot, input logic [3:0] opcode, input int target,
                                     input logic [63:0] argument, input bit hit, input string what);
    int count;
    count = rows[slot];
    group_size = 2;
    group_strip[0] = 1;
    group_strip[1] = DATA_STRIPS;
    results.delete();
    queue_beats(slot, OP_ENCODE, 0, OFFSETS * group_size - 2, 1'b0);
    wait_sent();
    repeat (8)
      @(negedge core_clk);
    command_ok(opcode, target, 3, argument);
    queue_beats(slot, OP_ENCODE, OFFSETS * group_size - 1, OFFSETS * group_size - 1, 1'b1);
    wait_sent();
    wait_results(OFFSETS * count, what);
    if (hit)
      check_error(count, what);
    else
      check_clean(slot, count, what);
  endtask

  // decode builds
  int build_cycles;
  int longest_build = 0;

  task automatic decode_build(input int target, input int source, input logic [31:0] mask, input bit traffic);
    logic [63:0] answer;
    bit error;
    if (!traffic)
      write_arguments({29'h0, 3'(source), mask});
    issue(CMD_DECODE_BUILD, target, 0);
    await_answer(answer, error);
    build_cycles = int'(answer[31:16]);
    if (error || answer[3:0] != 4'($countones(mask)))
      fail($sformatf("DECODE_BUILD of slot %0d from %0d, mask %h: answer %h, error %b", target, source, mask, answer,
                     error));
    if (build_cycles > longest_build)
      longest_build = build_cycles;
    rows[target] = $countones(mask);
    encode_loaded[target] = 1'b0;
  endtask

  function automatic void survivors(logic [31:0] mask);
    group_size = 0;
    for (int j = 0; j < DATA_STRIPS + PARITY_STRIPS; j++)
      if (!mask[j]) begin
        group_strip[group_size] = j;
        group_size++;
      end
  endfunction

  // A build under a group of its target slot: every beat of the group in error.
  task automatic build_under_group(input int target, input int source, input logic [31:0] mask);
    int count;
    string what;
    what = $sformatf("slot %0d, DECODE_BUILD to its slot", target);
    count = rows[target];
    group_size = 2;
    group_strip[0] = 0;
    group_strip[1] = DATA_STRIPS + 1;
    results.delete();
    queue_beats(target, OP_ENCODE, 0, OFFSETS * group_size - 2, 1'b0);
    wait_sent();
    repeat (8)
      @(negedge core_clk);
    decode_build(target, source, mask, 1'b0);
    queue_beats(target, OP_ENCODE, OFFSETS * group_size - 1, OFFSETS * group_size - 1, 1'b1);
    wait_sent();
    wait_results(OFFSETS * count, what);
    check_error(count, what);
  endtask

  // Groups sent while a build runs: one for another slot is taken at once, one for the target waits and then uses
  // the new slot.
  task automatic build_with_traffic(input int target, input int source, input int other, input logic [31:0] mask);
    int other_count;
    int other_beats;
    int early;
    int lost [$];
    realtime offer_time;
    realtime earliest_end;
    string what;
    what = $sformatf("slot %0d, group sent during its DECODE_BUILD", target);
    other_count = rows[other];
    results.delete();
    clear_logs();
    write_arguments({29'h0, 3'(source), mask});
    fork
      decode_build(target, source, mask, 1'b1);
      begin
        @(command_sent);
        repeat (40)
          @(negedge core_clk);
        group_size = 2;
        group_strip[0] = 2;
        group_strip[1] = DATA_STRIPS;
        queue_beats(other, OP_ENCODE, 0, OFFSETS * group_size - 1, 1'b1);
        other_beats = OFFSETS * group_size;
        wait_sent();
        survivors(mask);
        queue_beats(target, OP_REBUILD, 0, OFFSETS * group_size - 1, 1'b1);
        wait_sent();
      end
    join
    wait_results(OFFSETS * (other_count + $countones(mask)), what);

    // the group for the other slot
    for (int i = 0; i < other_beats; i++)
      if (beat_accepted[i] != beat_offered[i])
        fail($sformatf("slot %0d: a group for slot %0d waited at ingest during the build", target, other));
    group_size = 2;
    group_strip[0] = 2;
    group_strip[1] = DATA_STRIPS;
    begin
      result_beat_t rebuilt [$];
      rebuilt = results[OFFSETS * other_count:$];
      results = results[0:OFFSETS * other_count - 1];
      check_clean(other, other_count, $sformatf("slot %0d, group sent during a build of slot %0d", other, target));
      results = rebuilt;
    end

    // the group for the target
    offer_time = beat_accepted_time[other_beats]
                 - core_period * (beat_accepted[other_beats] - beat_offered[other_beats]);
    earliest_end = command_time + build_cycles * core_period;
    if (offer_time < answer_time - build_cycles * core_period || offer_time > earliest_end)
      fail($sformatf("%s: offered at %0.3f ns, outside the build (COMMAND %0.3f ns, answer %0.3f ns, %0d cycles)", what,
                     offer_time, command_time, answer_time, build_cycles));
    early = 0;
    for (int i = other_beats; i < beat_accepted.size(); i++)
      if (beat_accepted_time[i] < earliest_end)
        early++;
    if (early > 3)
      fail($sformatf("%s: %0d beats accepted before the build could have ended", what, early));
    check_order(rows[target], what);
    lost.delete();
    for (int j = 0; j < STRIPS; j++)
      if (mask[j])
        lost.push_back(j);
    foreach (results[i]) begin
      int row;
      int offset;
      row = i % rows[target];
      offset = i / rows[target];
      if (results[i].user[6] !== 1'b0)
        fail($sformatf("%s: error bit on row %0d offset %0d", what, row, offset));
      else if (results[i].data !== stripe[lost[row]][256 * offset +: 256])
        fail($sformatf("%s: row %0d offset %0d is not strip %0d", what, row, offset, lost[row]));
    end
    $display("[%0.3f ns] %s: build %0d cycles, offered %0.1f cycles after the command, %0d beats taken early",
             $realtime, what, build_cycles, (offer_time - command_time) / core_period, early);
  endtask

  // A COEF_WRITE whose COMMAND frame lands in each core cycle around the first beat of a one-strip group on its
  // slot. The group either went before the command (old coefficients, or in error from some offset on), or waited
  // at ingest, or came after it (new coefficients).
  task automatic coef_write_sweep(input int slot);
    int held_trials;
    int error_trials;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] answer;
    bit error;
    int count;
    realtime start;
    string what;
    count = rows[slot];
    group_size = 1;
    group_strip[0] = 0;
    held_trials = 0;
    error_trials = 0;
    for (int shift = SWEEP_FIRST; shift <= SWEEP_LAST; shift++) begin
      bit held;
      bit any_error;
      bit all_old;
      bit all_new;
      bit error_seen;
      what = $sformatf("slot %0d, COEF_WRITE %0d cycles after the first beat", slot, -shift);
      old_word = coefficient[slot][0];
      new_word = old_word ^ 64'h0000_0000_0000_0101;
      write_arguments(new_word);
      results.delete();
      clear_logs();
      @(negedge ring_clk);
      start = $realtime;
      fork
        begin
          repeat (8)
            @(negedge ring_clk);
          issue(CMD_COEF_WRITE, slot, 0);
          await_answer(answer, error, 1'b0);
          if (error)
            fail($sformatf("%s: answered with error", what));
        end
        begin
          #(start + 12.5 * RING_PERIOD + shift * core_period - core_period - $realtime);
          @(negedge core_clk);
          queue_beats(slot, OP_ENCODE, 0, OFFSETS - 1, 1'b1);
          wait_sent();
        end
      join
      wait_results(OFFSETS * count, what);
      check_order(count, what);
      held = stall_cycles() > 0;
      any_error = 1'b0;
      all_old = 1'b1;
      all_new = 1'b1;
      foreach (results[i]) begin
        any_error |= results[i].user[6];
        coefficient[slot][0] = old_word;
        all_old &= results[i].data === expected_beat(slot, i % count, i / count);
        coefficient[slot][0] = new_word;
        all_new &= results[i].data === expected_beat(slot, i % count, i / count);
      end
      if (held) begin
        held_trials++;
        if (any_error || !all_new)
          fail($sformatf("%s: the group waited at ingest but is in error or has old coefficients", what));
      end else if (!any_error) begin
        if (!all_old && !all_new)
          fail($sformatf("%s: a clean group mixes old and new coefficients", what));
        if (all_new && beat_accepted_time[0] < command_time)
          fail($sformatf("%s: first beat taken before the command, yet clean with new coefficients", what));
      end else begin
        error_trials++;
        if (beat_accepted_time[0] > answer_time)
          fail($sformatf("%s: first beat taken after the answer, yet in error", what));
        error_seen = 1'b0;
        foreach (results[i]) begin
          if (i % count == 0 && !results[i].last) begin
            if (error_seen && !results[i].user[6])
              fail($sformatf("%s: error bit clear on offset %0d after an offset in error", what, i / count));
            error_seen |= results[i].user[6];
          end else if (!results[i].last && results[i].user[6] !== results[i - i % count].user[6])
            fail($sformatf("%s: rows of offset %0d differ in the error bit", what, i / count));
        end
        if (!results[results.size() - 1].user[6])
          fail($sformatf("%s: TLAST beat of a group in error has the error bit clear", what));
      end
    end
    if (held_trials == 0 || error_trials == 0)
      fail($sformatf("slot %0d: of %0d COEF_WRITE commands around a group, %0d held it and %0d marked it in error",
                     slot, SWEEP_LAST - SWEEP_FIRST + 1, held_trials, error_trials));
    $display("[%0.3f ns] slot %0d: %0d COEF_WRITE commands around a group, %0d held it, %0d marked it in error",
             $realtime, slot, SWEEP_LAST - SWEEP_FIRST + 1, held_trials, error_trials);
  endtask

  initial begin
    int seed;
    logic [31:0] masks [4] = '{32'h0000_0001, 32'h0000_0012, 32'h0000_0024, 32'h0000_0008};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    gf_setup();

    // both resets, then wait for the ring to see the core out of reset
    #(200.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4)
      @(posedge core_clk);
    running = 1'b1;
    repeat (4)
      @(posedge ring_clk);
    begin
      logic [15:0] value;
      do
        ring_read(REG_STATUS, value);
      while (value[ST_CORE_IN_RESET] !== 1'b0);
    end
    command_ok(CMD_GEOMETRY_WRITE, 0, 0, {52'h0, 4'(PARITY_STRIPS), 2'b00, 6'(DATA_STRIPS)});
    fill_stripe();

    for (int s = 0; s < SLOTS; s++)
      load_encode(s);

    // coefficient commands under a group in a bank
    for (int s = 0; s < SLOTS; s++) begin
      int other;
      other = (s + 4) % SLOTS;
      group_under_command(s, CMD_COEF_READ, s, 64'h0, 1'b0, $sformatf("slot %0d, COEF_READ of its slot", s));
      group_under_command(s, CMD_COEF_WRITE, other, coefficient[other][3], 1'b0,
                          $sformatf("slot %0d, COEF_WRITE to slot %0d", s, other));
      group_under_command(s, CMD_COEF_WRITE, s, coefficient[s][3], 1'b1,
                          $sformatf("slot %0d, COEF_WRITE to its slot", s));
    end
    $display("[%0.3f ns] coefficient commands under a group done on every slot", $realtime);

    // decode builds under a group, then with groups sent during the build
    for (int s = 0; s < SLOTS; s++) begin
      int source;
      int other;
      source = (s + 1) % SLOTS;
      other = (s + 2) % SLOTS;
      if (!encode_loaded[source])
        load_encode(source);
      if (!encode_loaded[other])
        load_encode(other);
      if (!encode_loaded[s])
        load_encode(s);
      build_under_group(s, source, masks[s % 4]);
      build_with_traffic(s, source, other, masks[(s + 1) % 4]);
    end
    $display("[%0.3f ns] decode builds done on every slot, the longest took %0d cycles", $realtime, longest_build);

    // coefficient writes swept across the first beat of a group
    for (int s = 0; s < SLOTS; s++) begin
      if (!encode_loaded[s])
        load_encode(s);
      coef_write_sweep(s);
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL (%0d failures)", failures);
    $finish;
  end

endmodule
