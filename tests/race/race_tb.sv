`timescale 1ns/1ps

module race_tb;
  import race_flops_pkg::*;

  // times in ps, core edge k at CORE_FIRST + k * CORE_PERIOD and ring edge k at RING_FIRST + k * RING_PERIOD
  localparam longint CORE_PERIOD = 6451;
  localparam longint CORE_HIGH = 3225;
  localparam longint CORE_FIRST = CORE_PERIOD - CORE_HIGH;
  localparam longint RING_PERIOD = 20000;
  localparam longint RING_FIRST = 13700;

  // minimum reset lengths of the specification, and the spread of one reset around an edge
  localparam longint CORE_RESET = 100000;
  localparam longint RING_RESET = 60000;
  localparam longint RACE_LEAD = 100;

  // Word 3 of a trial's COMMAND frame reaches the node 2.9 ns to 3.5 ns after a core edge, so the
  // command crosses into the core in the same number of core edges in every trial. The window is
  // as wide as the drift of the ring edges against the core edges in one ring cycle.
  localparam longint LOCK_PHASE = 2900;
  localparam longint LOCK_WIDTH = RING_PERIOD % CORE_PERIOD;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;
  localparam logic [7:0] REG_TAG = 8'h03;
  localparam logic [7:0] REG_ARG0 = 8'h04;
  localparam logic [7:0] REG_ANSWER0 = 8'h08;
  localparam logic [7:0] REG_ANSWER_TAG = 8'h0c;

  localparam int STATUS_CORE_IN_RESET = 0;
  localparam int STATUS_CMD_PENDING = 2;
  localparam int STATUS_ANS_VALID = 3;
  localparam int STATUS_ANS_ERROR = 4;
  localparam int FRAME_LOST = -1;
  localparam int FRAME_ACCEPTED = 1;

  localparam logic [3:0] COEF_WRITE = 4'h1;
  localparam logic [3:0] COEF_READ = 4'h2;
  localparam logic [3:0] DECODE_BUILD = 4'h7;

  // decode build of checks a and e, strip 3 lost, from slot 0 into slot 5
  localparam int SOURCE_SLOT = 0;
  localparam int TARGET_SLOT = 5;
  localparam logic [63:0] BUILD_ARGUMENT = {29'd0, 3'(SOURCE_SLOT), 32'h0000_0008};
  localparam int BUILD_EDGES = 40;

  // coefficient writes of checks b and c, and the two words that check d reads in turn
  localparam int WRITE_SLOT_CORE = 2;
  localparam int WRITE_INDEX_CORE = 13;
  localparam int WRITE_SLOT_RING = 6;
  localparam int WRITE_INDEX_RING = 22;
  localparam logic [63:0] WRITE_VALUE = 64'h96c3_5a0f_e187_2d4b;
  localparam int READ_INDEX [2] = '{5, 17};

  localparam int REPORTED_FAILURES = 5;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic race_hold_core = 1'b0;
  logic race_hold_ring = 1'b0;
  logic [CORE_FLOPS-1:0] race_late_core = '0;
  logic [RING_FLOPS-1:0] race_late_ring = '0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire [6:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [15:0] ring_out_data;
  wire ring_out_frame;
  wire [8:0] scan_out;

  // the west port stays idle and the east side ready
  ec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(256'd0),
    .s_axis_tuser(10'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .race_hold_core(race_hold_core),
    .race_late_core(race_late_core),
    .race_hold_ring(race_hold_ring),
    .race_late_ring(race_late_ring)
  );

  // clocks
  initial begin : core_clock
    forever begin
      #((CORE_PERIOD - CORE_HIGH) / 1000.0) core_clk = 1'b1;
      #(CORE_HIGH / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin : ring_clock
    #((RING_FIRST - RING_PERIOD / 2) / 1000.0);
    forever begin
      #(RING_PERIOD / 2000.0) ring_clk = ~ring_clk;
    end
  end

  // time and edge numbers
  // The cast to an integer rounds, so no half ps is added.
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic wait_until(input longint time_ps);
    if (time_ps > now_ps())
      #((time_ps - now_ps()) / 1000.0);
  endtask

  function automatic longint core_edge_time(input longint edge_number);
    return CORE_FIRST + edge_number * CORE_PERIOD;
  endfunction

  function automatic longint core_edge_after(input longint time_ps);
    return (time_ps < CORE_FIRST) ? 0 : (time_ps - CORE_FIRST) / CORE_PERIOD + 1;
  endfunction

  function automatic longint core_edge_at(input longint time_ps);
    return (time_ps - CORE_FIRST + CORE_PERIOD / 2) / CORE_PERIOD;
  endfunction

  function automatic longint ring_edge_time(input longint edge_number);
    return RING_FIRST + edge_number * RING_PERIOD;
  endfunction

  function automatic longint ring_edge_at_or_after(input longint time_ps);
    return (time_ps <= RING_FIRST) ? 0 : (time_ps - RING_FIRST + RING_PERIOD - 1) / RING_PERIOD;
  endfunction

  function automatic longint ring_fall_after(input longint time_ps);
    longint first_fall;
    first_fall = RING_FIRST + RING_PERIOD / 2;
    return (time_ps < first_fall) ? first_fall : first_fall + ((time_ps - first_fall) / RING_PERIOD + 1) * RING_PERIOD;
  endfunction

  // word 3 of a frame that starts at a falling edge is sampled 3.5 ring cycles later
  function automatic longint word3_time(input longint start_ps);
    return start_ps + 3 * RING_PERIOD + RING_PERIOD / 2;
  endfunction

  function automatic longint locked_start(input longint from_ps);
    longint start_ps;
    longint phase;
    start_ps = ring_fall_after(from_ps);
    forever begin
      phase = (word3_time(start_ps) - CORE_FIRST) % CORE_PERIOD;
      if (phase >= LOCK_PHASE && phase < LOCK_PHASE + LOCK_WIDTH)
        return start_ps;
      start_ps += RING_PERIOD;
    end
  endfunction

  // coefficient macro, read and written by hierarchical reference into the kit's model
  function automatic logic [63:0] coef_word(input int address);
    return dut.\u_coef_memory.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address];
  endfunction

  task automatic set_coef_word(input int address, input logic [63:0] value);
    dut.\u_coef_memory.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
  endtask

  function automatic logic [63:0] fill_word(input int address);
    logic [7:0] a;
    a = 8'(address);
    return {a, 8'hc3, ~a, 8'h96, a ^ 8'h5a, 8'h3c, a + 8'd1, 8'ha5};
  endfunction

  // a failing trial can leave wrong words behind, so each check starts from the loaded contents
  task automatic restore_array();
    for (int a = 0; a < 256; a++)
      set_coef_word(a, a / 32 == SOURCE_SLOT ? encode_word(a % 32) : fill_word(a));
  endtask

  logic [63:0] saved_words [256];

  task automatic snapshot();
    for (int a = 0; a < 256; a++)
      saved_words[a] = coef_word(a);
  endtask

  // macro accesses, logged at the falling edge before the rising edge that takes them
  wire macro_enable = dut.\u_coef_memory.u_sram.u_macro .A_MEN;
  wire macro_write = dut.\u_coef_memory.u_sram.u_macro .A_WEN;
  wire [7:0] macro_address = dut.\u_coef_memory.u_sram.u_macro .A_ADDR;
  wire [63:0] macro_data = dut.\u_coef_memory.u_sram.u_macro .A_DIN;

  typedef struct {
    longint edge_number;
    logic write;
    logic enable;
    logic [7:0] address;
    logic [63:0] data;
  } access_t;

  access_t accesses [$];
  bit log_accesses = 1'b0;

  always @(negedge core_clk) begin
    if (log_accesses && macro_enable !== 1'b0)
      accesses.push_back('{core_edge_after(now_ps()), macro_write, macro_enable, macro_address, macro_data});
  end

  function automatic longint first_write_edge();
    foreach (accesses[i])
      if (accesses[i].enable === 1'b1 && accesses[i].write === 1'b1)
        return accesses[i].edge_number;
    return -1;
  endfunction

  // an access with an unknown enable, write or address could write anywhere
  function automatic string unknown_access(input longint from_edge);
    foreach (accesses[i])
      if (accesses[i].edge_number > from_edge && (accesses[i].enable !== 1'b1 ||
          (accesses[i].write !== 1'b0 && (accesses[i].write !== 1'b1 || ^accesses[i].address === 1'bx))))
        return $sformatf(" unknown macro access at edge %0d (enable %b, write %b, address %h)", accesses[i].edge_number,
                         accesses[i].enable, accesses[i].write, accesses[i].address);
    return "";
  endfunction

  function automatic longint last_write_edge();
    for (int i = accesses.size() - 1; i >= 0; i--)
      if (accesses[i].enable === 1'b1 && accesses[i].write === 1'b1)
        return accesses[i].edge_number;
    return -1;
  endfunction

  function automatic string writes_after(input longint from_edge);
    string text;
    text = "";
    foreach (accesses[i])
      if (accesses[i].edge_number > from_edge && accesses[i].write === 1'b1)
        text = {text, $sformatf(" %0d:%02h", accesses[i].edge_number - from_edge, accesses[i].address)};
    return text == "" ? " none" : text;
  endfunction

  // crossing probes, used only to find the windows
  wire probe_command_held = dut.\u_cdc.cmd_held_q ;
  wire probe_answer_full = dut.\u_cdc.ans_full_q ;
  wire probe_ring_answer = dut.\u_ring_node.ans_valid_q ;
  longint command_held_time = -1;
  longint answer_full_time = -1;
  longint ring_answer_time = -1;

  always @(posedge probe_command_held)
    if (command_held_time < 0)
      command_held_time = now_ps();

  always @(posedge probe_answer_full)
    if (answer_full_time < 0)
      answer_full_time = now_ps();

  always @(posedge probe_ring_answer)
    if (ring_answer_time < 0)
      ring_answer_time = now_ps();

  task automatic clear_probes();
    command_held_time = -1;
    answer_full_time = -1;
    ring_answer_time = -1;
  endtask

  // late masks, exactly half of the flip-flops by a seeded shuffle
  typedef bit mask_t [];

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic mask_t draw_mask(input int unsigned mask_seed, input int count);
    mask_t late;
    int order [];
    int unsigned state;
    int pick;
    int held;
    state = mask_seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (state == 0)
      state = 1;
    order = new[count];
    late = new[count];
    for (int i = 0; i < count; i++)
      order[i] = i;
    for (int i = count - 1; i > 0; i--) begin
      pick = int'(next_random(state) % (i + 1));
      held = order[i];
      order[i] = order[pick];
      order[pick] = held;
    end
    for (int i = 0; i < count / 2; i++)
      late[order[i]] = 1'b1;
    return late;
  endfunction

  int mask_log;

  function automatic void log_mask(input string check, input int unsigned mask_seed, input mask_t late);
    string text;
    text = "";
    foreach (late[i])
      if (late[i])
        text = {text, $sformatf(" %0d", i)};
    $fdisplay(mask_log, "%s %0d late:%s", check, mask_seed, text);
  endfunction

  // The reset port falls RACE_LEAD before the edge, and the late half of the domain's flip-flops
  // see the reset only RACE_LEAD after it.
  task automatic core_race(input longint edge_number, input mask_t late);
    wait_until(core_edge_time(edge_number) - RACE_LEAD);
    snapshot();
    foreach (late[i])
      race_late_core[i] = late[i];
    core_rst_n = 1'b0;
    race_hold_core = 1'b1;
    wait_until(core_edge_time(edge_number) + RACE_LEAD);
    race_hold_core = 1'b0;
    wait_until(core_edge_time(edge_number) - RACE_LEAD + CORE_RESET);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_race(input longint edge_number, input mask_t late);
    wait_until(ring_edge_time(edge_number) - RACE_LEAD);
    snapshot();
    foreach (late[i])
      race_late_ring[i] = late[i];
    ring_rst_n = 1'b0;
    race_hold_ring = 1'b1;
    wait_until(ring_edge_time(edge_number) + RACE_LEAD);
    race_hold_ring = 1'b0;
    wait_until(ring_edge_time(edge_number) - RACE_LEAD + RING_RESET);
    ring_rst_n = 1'b1;
  endtask

  // ring controller, with words sent at falling edges and read back one ring cycle later
  int bench_errors = 0;

  function automatic void bench_error(input string message);
    bench_errors++;
    $display("race: error: %s", message);
  endfunction

  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] value, output int status, input longint start_ps = -1);
    logic [16:0] words [5];
    logic [16:0] reply [4];
    words[0] = {1'b1, 8'h00, write, 7'h00};
    words[1] = {9'h000, address};
    words[2] = {1'b0, data};
    words[3] = 17'h00000;
    words[4] = 17'h00000;
    if (start_ps < 0)
      start_ps = ring_fall_after(now_ps());
    for (int w = 0; w < 5; w++) begin
      wait_until(start_ps + w * RING_PERIOD);
      if (w > 0)
        reply[w - 1] = {ring_out_frame, ring_out_data};
      {ring_in_frame, ring_in_data} = words[w];
    end
    value = reply[2][15:0];
    if (reply[0] !== {1'b1, 8'hff, write, 7'h00} || reply[1] !== {9'h000, address})
      status = FRAME_LOST;
    else
      status = int'(reply[3][1:0]);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    int status;
    ring_frame(1'b1, address, data, value, status);
    if (status != FRAME_ACCEPTED)
      bench_error($sformatf("ring write of %h to 0x%02h: status %0d", data, address, status));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int status;
    ring_frame(1'b0, address, 16'h0000, value, status);
    if (status != FRAME_ACCEPTED)
      bench_error($sformatf("ring read of 0x%02h: status %0d", address, status));
  endtask

  // ready for a command once the ring sees the core out of reset and nothing pending
  task automatic wait_ring_ready();
    logic [15:0] value;
    int status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_frame(1'b0, REG_STATUS, 16'h0000, value, status);
      if (status == FRAME_ACCEPTED && !value[STATUS_CORE_IN_RESET] && !value[STATUS_CMD_PENDING])
        return;
    end
    bench_error("the ring never showed the core ready");
  endtask

  task automatic write_arguments(input logic [63:0] argument);
    for (int w = 0; w < 4; w++)
      ring_write(REG_ARG0 + 8'(w), argument[16 * w +: 16]);
  endtask

  function automatic logic [15:0] command_word(input logic [3:0] opcode, input int slot, input int index);
    return {4'h0, 5'(index), 3'(slot), opcode};
  endfunction

  task automatic send_command(input logic [3:0] opcode, input int slot, input int index, input longint start_ps,
                              input bit in_ring_reset = 1'b0);
    logic [15:0] value;
    int status;
    ring_frame(1'b1, REG_COMMAND, command_word(opcode, slot, index), value, status, start_ps);
    if (status != FRAME_ACCEPTED && !in_ring_reset)
      bench_error($sformatf("COMMAND %h: status %0d", command_word(opcode, slot, index), status));
  endtask

  task automatic wait_answer(output logic [15:0] status_value);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(REG_STATUS, status_value);
      if (!status_value[STATUS_CMD_PENDING])
        return;
    end
    bench_error("no answer to a core command");
  endtask

  task automatic read_answer(output logic [63:0] data, output logic [3:0] tag);
    logic [15:0] value;
    for (int w = 0; w < 4; w++) begin
      ring_read(REG_ANSWER0 + 8'(w), value);
      data[16 * w +: 16] = value;
    end
    ring_read(REG_ANSWER_TAG, value);
    tag = value[3:0];
  endtask

  // a command carried out without a reset
  task automatic run_command(input logic [3:0] opcode, input int slot, input int index, input longint start_ps = -1);
    logic [15:0] status_value;
    send_command(opcode, slot, index, start_ps < 0 ? ring_fall_after(now_ps()) : start_ps);
    wait_answer(status_value);
    if (!status_value[STATUS_ANS_VALID] || status_value[STATUS_ANS_ERROR])
      bench_error($sformatf("command %h answered with STATUS %h", command_word(opcode, slot, index), status_value));
  endtask

  // encode slot of a Cauchy code with 24 data strips and 8 parities
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    product = '0;
    for (int j = 7; j >= 0; j--) begin
      product = {product[6:0], 1'b0} ^ (product[7] ? 8'h1d : 8'h00);
      if (right[j])
        product ^= left;
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    for (int candidate = 1; candidate < 256; candidate++)
      if (gf_multiply(value, 8'(candidate)) == 8'h01)
        return 8'(candidate);
    return 8'h00;
  endfunction

  function automatic logic [63:0] encode_word(input int strip);
    logic [63:0] word;
    word = '0;
    if (strip < 24)
      for (int q = 0; q < 8; q++)
        word[8 * q +: 8] = gf_inverse(8'(q ^ (8 + strip)));
    else
      word[8 * (strip - 24) +: 8] = 8'h01;
    return word;
  endfunction

  // results of each check
  typedef struct {
    string title;
    int trials;
    int failures;
    int hits;
    string reports [$];
    int by_edge [string];
  } check_t;

  check_t checks [string];
  int unsigned seed = 1;
  int masks_per_edge [string];
  string run_checks = "abcde";
  int flip_address = -1;

  function automatic int unsigned trial_seed(input string check, input int trial);
    return seed * 100000 + (check.getc(0) - "a") * 10000 + trial;
  endfunction

  function automatic void record(input string check, input string edge_name, input int unsigned mask_seed,
                                 input mask_t late, input string what);
    checks[check].failures++;
    if (checks[check].by_edge.exists(edge_name))
      checks[check].by_edge[edge_name]++;
    else
      checks[check].by_edge[edge_name] = 1;
    if (checks[check].reports.size() < REPORTED_FAILURES) begin
      checks[check].reports.push_back($sformatf("edge %s, mask seed %0d:%s", edge_name, mask_seed, what));
      log_mask(check, mask_seed, late);
    end
  endfunction

  // words that differ from the snapshot, apart from the ones that the check allows
  function automatic string changed_words(input int skip_slot, input int address, input logic [63:0] old_value,
                                          input logic [63:0] new_value);
    string text;
    logic [63:0] word;
    text = "";
    for (int a = 0; a < 256; a++) begin
      word = coef_word(a);
      if (a / 32 == skip_slot)
        continue;
      if (a == address) begin
        if (word !== old_value && word !== new_value)
          text = {text, $sformatf(" address 0x%02h holds %h, neither old %h nor new %h;", a, word, old_value, new_value)};
      end else if (word !== saved_words[a]) begin
        text = {text, $sformatf(" address 0x%02h changed %h -> %h;", a, saved_words[a], word)};
      end
    end
    return text;
  endfunction

  function automatic string edge_label(input string base, input longint offset);
    return offset < 0 ? $sformatf("%s%0d", base, offset) : $sformatf("%s+%0d", base, offset);
  endfunction

  // window probes, each command run twice without a reset
  longint build_write_offset;
  longint build_write_span;
  longint build_answer_span;
  longint write_capture_low;
  longint write_answer_high;
  longint read_full_low;
  longint read_answer_high;
  longint ring_capture_high;

  task automatic probe_windows();
    longint start_ps;
    longint e0;
    longint offset;
    logic [63:0] answer_data;
    logic [3:0] answer_tag;
    build_write_offset = -1;
    write_capture_low = 1 << 30;
    write_answer_high = -1;
    read_full_low = 1 << 30;
    read_answer_high = -1;
    ring_capture_high = -1;

    write_arguments(BUILD_ARGUMENT);
    for (int repeat_number = 0; repeat_number < 2; repeat_number++) begin
      start_ps = locked_start(now_ps());
      e0 = core_edge_after(word3_time(start_ps));
      accesses.delete();
      log_accesses = 1'b1;
      clear_probes();
      run_command(DECODE_BUILD, TARGET_SLOT, 0, start_ps);
      log_accesses = 1'b0;
      offset = first_write_edge() - e0;
      if (first_write_edge() < 0 || answer_full_time < 0 || (build_write_offset >= 0 && offset != build_write_offset))
        bench_error($sformatf("decode build probe: first write at %0d edges after word 3", offset));
      build_write_offset = offset;
      build_write_span = last_write_edge() - first_write_edge();
      build_answer_span = core_edge_at(answer_full_time) - first_write_edge();
    end

    write_arguments(WRITE_VALUE);
    for (int repeat_number = 0; repeat_number < 2; repeat_number++) begin
      set_coef_word(WRITE_SLOT_CORE * 32 + WRITE_INDEX_CORE, fill_word(WRITE_SLOT_CORE * 32 + WRITE_INDEX_CORE));
      start_ps = locked_start(now_ps());
      e0 = core_edge_after(word3_time(start_ps));
      clear_probes();
      run_command(COEF_WRITE, WRITE_SLOT_CORE, WRITE_INDEX_CORE, start_ps);
      if (command_held_time < 0 || ring_answer_time < 0)
        bench_error("coefficient write probe: no capture or no answer seen");
      offset = core_edge_at(command_held_time) - e0;
      write_capture_low = offset < write_capture_low ? offset : write_capture_low;
      offset = core_edge_after(ring_answer_time) - e0;
      write_answer_high = offset > write_answer_high ? offset : write_answer_high;
      offset = ring_edge_at_or_after(command_held_time) - ring_edge_at_or_after(word3_time(start_ps));
      ring_capture_high = offset > ring_capture_high ? offset : ring_capture_high;
      if (coef_word(WRITE_SLOT_CORE * 32 + WRITE_INDEX_CORE) !== WRITE_VALUE)
        bench_error("coefficient write probe: the word was not written");
    end
    set_coef_word(WRITE_SLOT_CORE * 32 + WRITE_INDEX_CORE, fill_word(WRITE_SLOT_CORE * 32 + WRITE_INDEX_CORE));

    for (int repeat_number = 0; repeat_number < 2; repeat_number++) begin
      start_ps = locked_start(now_ps());
      e0 = core_edge_after(word3_time(start_ps));
      clear_probes();
      run_command(COEF_READ, SOURCE_SLOT, READ_INDEX[repeat_number], start_ps);
      if (answer_full_time < 0 || ring_answer_time < 0)
        bench_error("coefficient read probe: no answer seen");
      offset = core_edge_at(answer_full_time) - e0;
      read_full_low = offset < read_full_low ? offset : read_full_low;
      offset = core_edge_after(ring_answer_time) - e0;
      read_answer_high = offset > read_answer_high ? offset : read_answer_high;
      read_answer(answer_data, answer_tag);
      if (answer_data !== coef_word(SOURCE_SLOT * 32 + READ_INDEX[repeat_number]))
        bench_error($sformatf("coefficient read probe: answer %h", answer_data));
    end
  endtask

  // checks a and e: core reset while the builder writes the target slot, and at the end of the build
  task automatic check_build(input string check, input string title, input longint first_offset,
                             input longint last_offset);
    longint start_ps;
    longint e0;
    longint target;
    int trial;
    int unsigned mask_seed;
    mask_t late;
    string what;
    checks[check].title = title;
    write_arguments(BUILD_ARGUMENT);
    trial = 0;
    for (longint offset = first_offset; offset <= last_offset; offset++) begin
      for (int m = 0; m < masks_per_edge[check]; m++) begin
        wait_ring_ready();
        mask_seed = trial_seed(check, trial);
        late = draw_mask(mask_seed, CORE_FLOPS);
        start_ps = locked_start(now_ps());
        e0 = core_edge_after(word3_time(start_ps));
        target = e0 + build_write_offset + offset;
        accesses.delete();
        log_accesses = 1'b1;
        fork
          core_race(target, late);
        join_none
        send_command(DECODE_BUILD, TARGET_SLOT, 0, start_ps);
        wait fork;
        wait_until(now_ps() + 10 * CORE_PERIOD);
        log_accesses = 1'b0;
        if (offset >= 0 && first_write_edge() != e0 + build_write_offset)
          bench_error($sformatf("check %s trial %0d: the build wrote first at edge %0d, not %0d", check, trial,
                                first_write_edge(), e0 + build_write_offset));
        foreach (accesses[i])
          if (accesses[i].edge_number == target + 1 && accesses[i].write === 1'b1)
            checks[check].hits++;
        if (flip_address >= 0 && trial == 0 && check == "a") begin
          set_coef_word(flip_address, coef_word(flip_address) ^ 64'd1);
          $display("race: word 0x%02h flipped on purpose after trial 0 of check a", flip_address);
        end
        what = {changed_words(TARGET_SLOT, -1, '0, '0), unknown_access(target)};
        if (what != "")
          record(check, edge_label("W", offset), mask_seed, late, {what, " macro writes after the edge:",
                 writes_after(target)});
        checks[check].trials++;
        trial++;
      end
    end
  endtask

  // check b: core reset from the arrival of a coefficient write in the core to its answer
  task automatic check_core_write();
    longint start_ps;
    longint e0;
    longint target;
    int trial;
    int address;
    int unsigned mask_seed;
    mask_t late;
    string what;
    checks["b"].title = "core reset in a ring coefficient write";
    address = WRITE_SLOT_CORE * 32 + WRITE_INDEX_CORE;
    write_arguments(WRITE_VALUE);
    trial = 0;
    for (longint offset = write_capture_low - 1; offset <= write_answer_high + 1; offset++) begin
      for (int m = 0; m < masks_per_edge["b"]; m++) begin
        wait_ring_ready();
        set_coef_word(address, fill_word(address));
        mask_seed = trial_seed("b", trial);
        late = draw_mask(mask_seed, CORE_FLOPS);
        start_ps = locked_start(now_ps());
        e0 = core_edge_after(word3_time(start_ps));
        target = e0 + offset;
        accesses.delete();
        log_accesses = 1'b1;
        fork
          core_race(target, late);
        join_none
        send_command(COEF_WRITE, WRITE_SLOT_CORE, WRITE_INDEX_CORE, start_ps);
        wait fork;
        wait_until(now_ps() + 10 * CORE_PERIOD);
        log_accesses = 1'b0;
        if (coef_word(address) === WRITE_VALUE)
          checks["b"].hits++;
        what = {changed_words(-1, address, fill_word(address), WRITE_VALUE), unknown_access(target)};
        if (what != "")
          record("b", edge_label("C", offset - write_capture_low), mask_seed, late,
                 {what, " macro writes after the edge:", writes_after(target)});
        checks["b"].trials++;
        trial++;
      end
    end
  endtask

  // check c: ring reset from word 3 of a coefficient write to the core's capture
  task automatic check_ring_write();
    longint start_ps;
    longint word3_edge;
    int trial;
    int address;
    int unsigned mask_seed;
    mask_t late;
    string what;
    checks["c"].title = "ring reset in a coefficient write crossing";
    address = WRITE_SLOT_RING * 32 + WRITE_INDEX_RING;
    trial = 0;
    for (int offset = 0; offset <= ring_capture_high; offset++) begin
      for (int m = 0; m < masks_per_edge["c"]; m++) begin
        wait_ring_ready();
        write_arguments(WRITE_VALUE);
        set_coef_word(address, fill_word(address));
        mask_seed = trial_seed("c", trial);
        late = draw_mask(mask_seed, RING_FLOPS);
        start_ps = locked_start(now_ps());
        word3_edge = ring_edge_at_or_after(word3_time(start_ps));
        accesses.delete();
        log_accesses = 1'b1;
        fork
          ring_race(word3_edge + offset, late);
        join_none
        send_command(COEF_WRITE, WRITE_SLOT_RING, WRITE_INDEX_RING, start_ps, 1'b1);
        wait fork;
        wait_until(now_ps() + 4 * RING_PERIOD);
        log_accesses = 1'b0;
        if (coef_word(address) === WRITE_VALUE)
          checks["c"].hits++;
        what = {changed_words(-1, address, fill_word(address), WRITE_VALUE),
                unknown_access(core_edge_after(ring_edge_time(word3_edge)))};
        if (what != "")
          record("c", edge_label("R", offset), mask_seed, late, what);
        checks["c"].trials++;
        trial++;
      end
    end
  endtask

  // check d: core reset while a coefficient read answer crosses to the ring
  task automatic check_read_answer();
    longint start_ps;
    longint e0;
    longint target;
    int trial;
    int pick;
    int unsigned mask_seed;
    mask_t late;
    string what;
    logic [15:0] value;
    logic [63:0] old_data;
    logic [3:0] old_tag;
    logic [63:0] new_data;
    logic [3:0] new_tag;
    logic [63:0] data;
    logic [3:0] tag;
    checks["d"].title = "core reset in a coefficient read answer crossing";
    wait_ring_ready();
    read_answer(old_data, old_tag);
    ring_read(REG_TAG, value);
    new_tag = value[3:0];
    trial = 0;
    for (longint offset = read_full_low - 1; offset <= read_answer_high + 1; offset++) begin
      for (int m = 0; m < masks_per_edge["d"]; m++) begin
        wait_ring_ready();
        pick = (coef_word(SOURCE_SLOT * 32 + READ_INDEX[0]) === old_data) ? 1 : 0;
        new_data = coef_word(SOURCE_SLOT * 32 + READ_INDEX[pick]);
        new_tag = new_tag + 4'd1;
        mask_seed = trial_seed("d", trial);
        late = draw_mask(mask_seed, CORE_FLOPS);
        start_ps = locked_start(now_ps());
        e0 = core_edge_after(word3_time(start_ps));
        target = e0 + offset;
        accesses.delete();
        log_accesses = 1'b1;
        fork
          core_race(target, late);
        join_none
        send_command(COEF_READ, SOURCE_SLOT, READ_INDEX[pick], start_ps);
        wait fork;
        wait_ring_ready();
        log_accesses = 1'b0;
        read_answer(data, tag);
        what = changed_words(-1, -1, '0, '0);
        if (data === new_data && tag === new_tag) begin
          checks["d"].hits++;
        end else if (data !== old_data || tag !== old_tag) begin
          what = {what, $sformatf(" answer %h tag %0d, expected new %h tag %0d or old %h tag %0d;", data, tag, new_data,
                                  new_tag, old_data, old_tag)};
        end
        if (what != "")
          record("d", edge_label("F", offset - read_full_low), mask_seed, late, what);
        old_data = data;
        old_tag = tag;
        checks["d"].trials++;
        trial++;
      end
    end
  endtask

  function automatic void report(input string check);
    string text;
    if (checks[check].trials == 0) begin
      $display("check %s: not run", check);
      return;
    end
    $display("check %s: %s: %0d trials, %0d failures", check, checks[check].title, checks[check].trials,
             checks[check].failures);
    foreach (checks[check].reports[i])
      $display("  %s", checks[check].reports[i]);
    if (checks[check].failures > 0) begin
      text = "";
      foreach (checks[check].by_edge[edge_name])
        text = {text, $sformatf(" %s:%0d", edge_name, checks[check].by_edge[edge_name])};
      $display("  failures by edge:%s", text);
    end
  endfunction

  initial begin : main
    logic [15:0] value;
    bit passed;
    int masks;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("checks=%s", run_checks));
    void'($value$plusargs("flip=%h", flip_address));
    masks_per_edge["a"] = 64;
    masks_per_edge["b"] = 32;
    masks_per_edge["c"] = 64;
    masks_per_edge["d"] = 32;
    masks_per_edge["e"] = 256;
    if ($value$plusargs("masks=%d", masks))
      foreach (masks_per_edge[check])
        masks_per_edge[check] = masks;
    mask_log = $fopen("race_masks.txt", "w");
    $display("race: seed %0d, %0d core and %0d ring flip-flops, masks per edge a %0d b %0d c %0d d %0d e %0d", seed,
             CORE_FLOPS, RING_FLOPS, masks_per_edge["a"], masks_per_edge["b"], masks_per_edge["c"],
             masks_per_edge["d"], masks_per_edge["e"]);

    // both resets from the start, the array filled with known words
    for (int a = 0; a < 256; a++)
      set_coef_word(a, fill_word(a));
    wait_until(20 * CORE_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_until(now_ps() + 5 * RING_PERIOD);
    ring_read(REG_ID, value);
    if (value !== 16'hec01)
      bench_error($sformatf("ID reads %h", value));
    wait_ring_ready();

    // encode slot over the ring
    for (int strip = 0; strip < 32; strip++) begin
      write_arguments(encode_word(strip));
      run_command(COEF_WRITE, SOURCE_SLOT, strip);
    end
    for (int strip = 0; strip < 32; strip++)
      if (coef_word(SOURCE_SLOT * 32 + strip) !== encode_word(strip))
        bench_error($sformatf("encode slot word %0d reads %h", strip, coef_word(SOURCE_SLOT * 32 + strip)));
    $display("race: encode slot loaded at %0.1f us", now_ps() / 1.0e6);

    probe_windows();
    $display("race: window a: core edges W-1 to W+%0d, W = first build write, %0d edges after word 3", BUILD_EDGES - 2,
             build_write_offset);
    $display("race: window b: core edges C-1 to C+%0d, C = capture of the command, %0d edges after word 3, answer in the ring at C+%0d",
             write_answer_high + 1 - write_capture_low, write_capture_low, write_answer_high - write_capture_low);
    $display("race: window c: ring edges R+0 to R+%0d, R = word 3, capture in the core before ring edge R+%0d",
             ring_capture_high, ring_capture_high);
    $display("race: window d: core edges F-1 to F+%0d, F = answer taken into the crossing, %0d edges after word 3, answer in the ring at F+%0d",
             read_answer_high + 1 - read_full_low, read_full_low, read_answer_high - read_full_low);
    $display("race: window e: core edges W+%0d to W+%0d, last build write at W+%0d, answer taken into the crossing at W+%0d",
             build_write_span - 1, build_answer_span + 2, build_write_span, build_answer_span);

    if (bench_errors == 0) begin
      for (int i = 0; i < run_checks.len(); i++) begin
        restore_array();
        case (run_checks.substr(i, i))
          "a": check_build("a", "core reset in a decode build, words outside the target slot", -1, BUILD_EDGES - 2);
          "e": check_build("e", "core reset at the end of a decode build, words outside the target slot",
                           build_write_span - 1, build_answer_span + 2);
          "b": check_core_write();
          "c": check_ring_write();
          "d": check_read_answer();
          default: bench_error({"unknown check ", run_checks.substr(i, i)});
        endcase
        $display("race: check %s done at %0.1f us", run_checks.substr(i, i), now_ps() / 1.0e6);
      end
    end

    // summary
    passed = bench_errors == 0;
    foreach (checks[check]) begin
      report(check);
      if (checks[check].failures > 0 || checks[check].trials == 0)
        passed = 1'b0;
      if (check == "a" || check == "e")
        $display("  trials with a macro write at the edge after the reset edge: %0d", checks[check].hits);
      else if (check == "d")
        $display("  trials that ended with the new answer: %0d", checks[check].hits);
      else
        $display("  trials that ended with the new word: %0d", checks[check].hits);
    end
    if (bench_errors > 0)
      $display("race: %0d bench errors", bench_errors);
    $fclose(mask_log);
    if (passed)
      $display("RACE PASS");
    else
      $display("RACE FAIL");
    $finish;
  end

  initial begin : watchdog
    #50000000;
    $display("race: error: watchdog at 50 ms");
    $display("RACE FAIL");
    $finish;
  end

endmodule
