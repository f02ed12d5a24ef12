`timescale 1ns/1ps

module race_tb;
  import race_flops_pkg::*;

  // times in ps, core edge k at CORE_FIRST + k * CORE_PERIOD and ring edge k at RING_FIRST + k * RING_PERIOD;
  // the core period is the grade's (CORE_PERIOD_PS), 6451 ps where none is given
`ifdef CORE_PERIOD_PS
  localparam longint CORE_PERIOD = `CORE_PERIOD_PS;
`else
  localparam longint CORE_PERIOD = 6451;
`endif
  localparam longint CORE_HIGH = CORE_PERIOD / 2;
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
  localparam logic [3:0] SLOT_WRITE = 4'h3;
  localparam logic [3:0] GEOMETRY_WRITE = 4'h5;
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
  logic [255:0] west_data = '0;
  logic [9:0] west_user = '0;
  logic west_valid = 1'b0;
  logic west_last = 1'b0;

  // the east side stays ready
  ec_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_tdata(west_data),
    .s_axis_tuser(west_user),
    .s_axis_tvalid(west_valid),
    .s_axis_tlast(west_last),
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

  // field arithmetic and Cauchy code words, the encode slot with 24 data strips and 8 parities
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

  function automatic logic [63:0] code_word(input int data_strips, input int parity_strips, input int strip);
    logic [63:0] word;
    word = '0;
    if (strip < data_strips)
      for (int q = 0; q < parity_strips; q++)
        word[8 * q +: 8] = gf_inverse(8'(q ^ (parity_strips + strip)));
    else if (strip < data_strips + parity_strips)
      word[8 * (strip - data_strips) +: 8] = 8'h01;
    return word;
  endfunction

  function automatic logic [63:0] encode_word(input int strip);
    return code_word(24, 8, strip);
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
  string run_checks = "abcdefgh";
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

  // stripe buffer macros, numbered 4 * bank + pair, with bank 0 on the a side
  wire [7:0] bank_enable;
  wire [7:0] bank_write;
  wire [7:0] bank_address [8];
  wire [63:0] bank_data [8];

  assign bank_enable[0] = dut.\u_stripe_buffer.g_pair[0].u_sram_a.u_macro .A_MEN;
  assign bank_enable[1] = dut.\u_stripe_buffer.g_pair[1].u_sram_a.u_macro .A_MEN;
  assign bank_enable[2] = dut.\u_stripe_buffer.g_pair[2].u_sram_a.u_macro .A_MEN;
  assign bank_enable[3] = dut.\u_stripe_buffer.g_pair[3].u_sram_a.u_macro .A_MEN;
  assign bank_enable[4] = dut.\u_stripe_buffer.g_pair[0].u_sram_b.u_macro .A_MEN;
  assign bank_enable[5] = dut.\u_stripe_buffer.g_pair[1].u_sram_b.u_macro .A_MEN;
  assign bank_enable[6] = dut.\u_stripe_buffer.g_pair[2].u_sram_b.u_macro .A_MEN;
  assign bank_enable[7] = dut.\u_stripe_buffer.g_pair[3].u_sram_b.u_macro .A_MEN;

  assign bank_write[0] = dut.\u_stripe_buffer.g_pair[0].u_sram_a.u_macro .A_WEN;
  assign bank_write[1] = dut.\u_stripe_buffer.g_pair[1].u_sram_a.u_macro .A_WEN;
  assign bank_write[2] = dut.\u_stripe_buffer.g_pair[2].u_sram_a.u_macro .A_WEN;
  assign bank_write[3] = dut.\u_stripe_buffer.g_pair[3].u_sram_a.u_macro .A_WEN;
  assign bank_write[4] = dut.\u_stripe_buffer.g_pair[0].u_sram_b.u_macro .A_WEN;
  assign bank_write[5] = dut.\u_stripe_buffer.g_pair[1].u_sram_b.u_macro .A_WEN;
  assign bank_write[6] = dut.\u_stripe_buffer.g_pair[2].u_sram_b.u_macro .A_WEN;
  assign bank_write[7] = dut.\u_stripe_buffer.g_pair[3].u_sram_b.u_macro .A_WEN;

  assign bank_address[0] = dut.\u_stripe_buffer.g_pair[0].u_sram_a.u_macro .A_ADDR;
  assign bank_address[1] = dut.\u_stripe_buffer.g_pair[1].u_sram_a.u_macro .A_ADDR;
  assign bank_address[2] = dut.\u_stripe_buffer.g_pair[2].u_sram_a.u_macro .A_ADDR;
  assign bank_address[3] = dut.\u_stripe_buffer.g_pair[3].u_sram_a.u_macro .A_ADDR;
  assign bank_address[4] = dut.\u_stripe_buffer.g_pair[0].u_sram_b.u_macro .A_ADDR;
  assign bank_address[5] = dut.\u_stripe_buffer.g_pair[1].u_sram_b.u_macro .A_ADDR;
  assign bank_address[6] = dut.\u_stripe_buffer.g_pair[2].u_sram_b.u_macro .A_ADDR;
  assign bank_address[7] = dut.\u_stripe_buffer.g_pair[3].u_sram_b.u_macro .A_ADDR;

  assign bank_data[0] = dut.\u_stripe_buffer.g_pair[0].u_sram_a.u_macro .A_DIN;
  assign bank_data[1] = dut.\u_stripe_buffer.g_pair[1].u_sram_a.u_macro .A_DIN;
  assign bank_data[2] = dut.\u_stripe_buffer.g_pair[2].u_sram_a.u_macro .A_DIN;
  assign bank_data[3] = dut.\u_stripe_buffer.g_pair[3].u_sram_a.u_macro .A_DIN;
  assign bank_data[4] = dut.\u_stripe_buffer.g_pair[0].u_sram_b.u_macro .A_DIN;
  assign bank_data[5] = dut.\u_stripe_buffer.g_pair[1].u_sram_b.u_macro .A_DIN;
  assign bank_data[6] = dut.\u_stripe_buffer.g_pair[2].u_sram_b.u_macro .A_DIN;
  assign bank_data[7] = dut.\u_stripe_buffer.g_pair[3].u_sram_b.u_macro .A_DIN;

  // a refill write held off on purpose, in pair 0 of either bank
  task automatic hold_off_write(input int macro, input bit hold);
    if (macro == 0) begin
      if (hold)
        force dut.\u_stripe_buffer.g_pair[0].u_sram_a.u_macro .A_MEN = 1'b0;
      else
        release dut.\u_stripe_buffer.g_pair[0].u_sram_a.u_macro .A_MEN;
    end else begin
      if (hold)
        force dut.\u_stripe_buffer.g_pair[0].u_sram_b.u_macro .A_MEN = 1'b0;
      else
        release dut.\u_stripe_buffer.g_pair[0].u_sram_b.u_macro .A_MEN;
    end
  endtask

  // bank checks: encode and delta on slot 0 with the 24 + 8 code, rebuild on slot 3, built from a 6 + 3 code in
  // slot 1 with strips 2 and 7 lost
  localparam int ENCODE_SLOT = SOURCE_SLOT;
  localparam int SMALL_CODE_SLOT = 1;
  localparam int REBUILD_SLOT = 3;
  localparam logic [31:0] REBUILD_MASK = 32'h0000_0084;
  localparam int REBUILD_ROWS = 2;
  localparam int OP_ENCODE = 0;
  localparam int OP_DELTA = 1;
  localparam int OP_REBUILD = 2;
  localparam int GROUPS_IN_STREAM = 3;
  localparam int IDLE_LIMIT = 4000;

  // last writer of each bank word: a group number, or one of these
  localparam int WORD_UNKNOWN = -2;
  localparam int WORD_STRAY = -1;

  // field products and code words
  logic [7:0] gf_product [65536];
  logic [63:0] encode_words [32];
  logic [63:0] small_words [9];

  function automatic void gf_setup();
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++)
        gf_product[a * 256 + b] = gf_multiply(8'(a), 8'(b));
    for (int strip = 0; strip < 32; strip++)
      encode_words[strip] = encode_word(strip);
    for (int strip = 0; strip < 9; strip++)
      small_words[strip] = code_word(6, 3, strip);
  endfunction

  function automatic logic [2047:0] gf_scale(input logic [7:0] coefficient, input logic [2047:0] strip);
    logic [2047:0] result;
    result = '0;
    if (coefficient != 8'h00)
      for (int b = 0; b < 256; b++)
        result[8 * b +: 8] = gf_product[{coefficient, strip[8 * b +: 8]}];
    return result;
  endfunction

  // strip data, drawn again in every trial from its mask seed
  logic [63:0] data_state = 64'h1;

  function automatic void seed_data(input int unsigned data_seed);
    data_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(data_seed) * 64'h2545_f491_4f6c_dd1d);
    if (data_state == 0)
      data_state = 64'h1;
  endfunction

  function automatic logic [63:0] next_data();
    data_state ^= data_state << 13;
    data_state ^= data_state >> 7;
    data_state ^= data_state << 17;
    return data_state;
  endfunction

  function automatic int data_below(input int limit);
    return int'(next_data() % 64'(limit));
  endfunction

  function automatic logic [2047:0] random_strip();
    logic [2047:0] strip;
    for (int i = 0; i < 32; i++)
      strip[64 * i +: 64] = next_data();
    return strip;
  endfunction

  // group under construction and its result rows
  int build_n;
  int build_strip [32];
  logic [2047:0] build_data [32];
  logic [2047:0] build_rows [8];
  logic [2047:0] stripe [32];

  function automatic void shuffle_build(input int count);
    int other;
    int strip;
    logic [2047:0] data;
    for (int p = count - 1; p > 0; p--) begin
      other = data_below(p + 1);
      strip = build_strip[p];
      data = build_data[p];
      build_strip[p] = build_strip[other];
      build_data[p] = build_data[other];
      build_strip[other] = strip;
      build_data[other] = data;
    end
  endfunction

  function automatic void expect_encode_slot();
    for (int r = 0; r < 8; r++)
      build_rows[r] = '0;
    for (int p = 0; p < build_n; p++)
      for (int r = 0; r < 8; r++)
        build_rows[r] ^= gf_scale(encode_words[build_strip[p]][8 * r +: 8], build_data[p]);
  endfunction

  // source beats and expected result beats
  typedef struct {
    logic [255:0] data;
    logic [9:0] user;
    logic last;
    int group;
  } west_beat_t;

  typedef struct {
    logic [255:0] data;
    logic [6:0] user;
    logic last;
    int group;
  } east_beat_t;

  west_beat_t west_queue [$];
  east_beat_t east_queue [$];
  int group_count = 0;
  int group_strips [int];

  function automatic int queue_group(input int operation, input int slot, input int rows);
    int group;
    group = group_count;
    group_count++;
    group_strips[group] = build_n;
    for (int p = 0; p < build_n; p++)
      for (int o = 0; o < 8; o++)
        west_queue.push_back('{build_data[p][256 * o +: 256], {2'(operation), 3'(slot), 5'(build_strip[p])},
                               p == build_n - 1 && o == 7, group});
    for (int o = 0; o < 8; o++)
      for (int r = 0; r < rows; r++)
        east_queue.push_back('{build_rows[r][256 * o +: 256], {1'b0, 3'(o), 3'(r)}, o == 7 && r == rows - 1, group});
    return group;
  endfunction

  // encode of a random subset of the data strips, in random order
  function automatic int encode_group(input int strips);
    for (int j = 0; j < 24; j++)
      build_strip[j] = j;
    shuffle_build(24);
    build_n = strips;
    for (int p = 0; p < build_n; p++)
      build_data[p] = random_strip();
    expect_encode_slot();
    return queue_group(OP_ENCODE, ENCODE_SLOT, 8);
  endfunction

  // delta update of one to twelve changed strips of an encoded stripe: old and new copy of each, then the parities
  function automatic int delta_group(input int strips);
    int changed;
    int strip;
    bit taken [24];
    changed = (strips - 8) / 2;
    for (int j = 0; j < 24; j++) begin
      stripe[j] = random_strip();
      taken[j] = 1'b0;
    end
    for (int q = 0; q < 8; q++) begin
      stripe[24 + q] = '0;
      for (int j = 0; j < 24; j++)
        stripe[24 + q] ^= gf_scale(encode_words[j][8 * q +: 8], stripe[j]);
    end
    build_n = 0;
    for (int c = 0; c < changed; c++) begin
      do
        strip = data_below(24);
      while (taken[strip]);
      taken[strip] = 1'b1;
      build_strip[build_n] = strip;
      build_data[build_n] = stripe[strip];
      build_strip[build_n + 1] = strip;
      build_data[build_n + 1] = random_strip();
      build_n += 2;
    end
    for (int q = 0; q < 8; q++) begin
      build_strip[build_n] = 24 + q;
      build_data[build_n] = stripe[24 + q];
      build_n++;
    end
    expect_encode_slot();
    return queue_group(OP_DELTA, ENCODE_SLOT, 8);
  endfunction

  // rebuild of strips 2 and 7 of a 6 + 3 stripe from the survivors in random order, where a group of six strips
  // leaves out parity strip 8, whose decode coefficients are 0
  function automatic int rebuild_group(input int strips);
    for (int j = 0; j < 6; j++)
      stripe[j] = random_strip();
    for (int q = 0; q < 3; q++) begin
      stripe[6 + q] = '0;
      for (int j = 0; j < 6; j++)
        stripe[6 + q] ^= gf_scale(small_words[j][8 * q +: 8], stripe[j]);
    end
    build_n = 0;
    for (int j = 0; j < 9; j++)
      if (!REBUILD_MASK[j] && build_n < strips) begin
        build_strip[build_n] = j;
        build_data[build_n] = stripe[j];
        build_n++;
      end
    shuffle_build(build_n);
    build_rows[0] = stripe[2];
    build_rows[1] = stripe[7];
    return queue_group(OP_REBUILD, REBUILD_SLOT, REBUILD_ROWS);
  endfunction

  function automatic int queue_operation(input int operation, input int strips);
    case (operation)
      OP_DELTA: return delta_group(strips);
      OP_REBUILD: return rebuild_group(strips);
      default: return encode_group(strips);
    endcase
  endfunction

  // results of the bank checks
  typedef struct {
    int in_flight;
    int strays;
    int stray_trials;
    int refilled;
    int stray_reads;
    int stale_reads;
    int stray_edges [string];
  } bank_count_t;

  bank_count_t bank_counts [string];
  string bank_check = "";
  int bank_trial = -1;
  int unsigned bank_mask_seed;
  longint bank_reset_edge = -1;
  int bank_first_new_group = 0;
  int bank_fault_count;
  string bank_faults;
  int bank_log;
  bit bank_traffic_on = 1'b0;

  typedef struct {
    longint edge_number;
    int macro;
    logic [7:0] address;
    logic [63:0] data;
  } stray_t;

  stray_t trial_strays [$];

  function automatic void bank_fault(input string text);
    if (bank_trial < 0) begin
      bench_error({"bank check ", bank_check, ":", text});
    end else begin
      if (bank_fault_count < 3)
        bank_faults = {bank_faults, text, ";"};
      bank_fault_count++;
    end
  endfunction

  // ingest and macro state kept by the bench
  int west_bank = 0;
  int west_index = 0;
  int bank_owner [2] = '{-1, -1};
  bit pending [2][4][256];
  logic [63:0] pending_data [2][4][256];
  int pending_group [2][4][256];
  int word_group [2][4][256];
  longint first_write [int];
  longint last_read [int];

  function automatic void clear_pending();
    for (int bank = 0; bank < 2; bank++)
      for (int pair = 0; pair < 4; pair++)
        for (int a = 0; a < 256; a++)
          pending[bank][pair][a] = 1'b0;
  endfunction

  function automatic void west_accept();
    west_beat_t beat;
    logic [7:0] address;
    beat = west_queue.pop_front();
    address = {5'(west_index / 8), 3'(west_index % 8)};
    for (int pair = 0; pair < 4; pair++) begin
      pending[west_bank][pair][address] = 1'b1;
      pending_data[west_bank][pair][address] = beat.data[64 * pair +: 64];
      pending_group[west_bank][pair][address] = beat.group;
    end
    west_index++;
    if (beat.last) begin
      west_bank ^= 1;
      west_index = 0;
    end
  endfunction

  east_beat_t east_seen;

  function automatic void east_take(input longint edge_number);
    east_beat_t expected;
    string text;
    if (east_queue.size() == 0) begin
      bank_fault($sformatf(" beat with user %h taken at edge E%+0d while none was expected", east_seen.user,
                           edge_number - bank_reset_edge));
      return;
    end
    expected = east_queue.pop_front();
    text = "";
    if (east_seen.user !== expected.user || east_seen.last !== expected.last)
      text = $sformatf(" user %h last %b, expected %h %b", east_seen.user, east_seen.last, expected.user, expected.last);
    for (int pair = 0; pair < 4; pair++)
      if (east_seen.data[64 * pair +: 64] !== expected.data[64 * pair +: 64])
        text = {text, $sformatf(" bytes %0d to %0d %h, expected %h", 8 * pair, 8 * pair + 7,
                                east_seen.data[64 * pair +: 64], expected.data[64 * pair +: 64])};
    if (text != "")
      bank_fault($sformatf(" group %0d row %0d offset %0d taken at edge E%+0d:%s", expected.group, expected.user[2:0],
                           expected.user[5:3], edge_number - bank_reset_edge, text));
  endfunction

  // skip of a refill write on purpose
  int skip_trial = -1;
  bit skip_armed = 1'b0;
  int skip_macro;
  logic [7:0] skip_address;
  bit skip_held = 1'b0;

  task automatic watch_banks(input longint edge_number, input bit reads_on);
    int bank;
    int pair;
    logic [7:0] address;
    string text;
    if (skip_held) begin
      hold_off_write(skip_macro, 1'b0);
      skip_held = 1'b0;
    end
    for (int m = 0; m < 8; m++) begin
      bank = m / 4;
      pair = m % 4;
      address = bank_address[m];
      if (bank_enable[m] === 1'b0)
        continue;
      if (bank_enable[m] !== 1'b1 || bank_write[m] === 1'bx || bank_write[m] === 1'bz || ^address === 1'bx) begin
        bank_fault($sformatf(" unknown access to bank %0d pair %0d at edge E%+0d (enable %b, write %b, address %h)", bank,
                             pair, edge_number - bank_reset_edge, bank_enable[m], bank_write[m], address));
        continue;
      end
      if (bank_write[m]) begin
        if (pending[bank][pair][address] && bank_data[m] === pending_data[bank][pair][address]) begin
          if (skip_armed && m == skip_macro && address == skip_address &&
              pending_group[bank][pair][address] >= bank_first_new_group) begin
            hold_off_write(m, 1'b1);
            skip_armed = 1'b0;
            skip_held = 1'b1;
            $display("race: write of bank %0d pair %0d address 0x%02h held off on purpose in trial %0d of check %s", bank,
                     pair, address, bank_trial, bank_check);
            continue;
          end
          if (word_group[bank][pair][address] == WORD_STRAY)
            bank_counts[bank_check].refilled++;
          // The owner of a bank changes at its first write, not when the first beat is taken, because the ingest
          // holds that beat until the bank has been read.
          word_group[bank][pair][address] = pending_group[bank][pair][address];
          bank_owner[bank] = word_group[bank][pair][address];
          pending[bank][pair][address] = 1'b0;
          if (!first_write.exists(word_group[bank][pair][address]))
            first_write[word_group[bank][pair][address]] = edge_number;
          if (bank_reset_edge >= 0 && edge_number >= bank_reset_edge &&
              word_group[bank][pair][address] < bank_first_new_group) begin
            bank_counts[bank_check].in_flight++;
            $fdisplay(bank_log, "%s %0d %0d E%+0d bank %0d pair %0d address 0x%02h data %h in flight", bank_check,
                      bank_trial, bank_mask_seed, edge_number - bank_reset_edge, bank, pair, address, bank_data[m]);
          end
        end else begin
          word_group[bank][pair][address] = WORD_STRAY;
          trial_strays.push_back('{edge_number, m, address, bank_data[m]});
          bank_counts[bank_check].strays++;
          text = edge_label("E", edge_number - bank_reset_edge);
          if (bank_counts[bank_check].stray_edges.exists(text))
            bank_counts[bank_check].stray_edges[text]++;
          else
            bank_counts[bank_check].stray_edges[text] = 1;
          $fdisplay(bank_log, "%s %0d %0d E%+0d bank %0d pair %0d address 0x%02h data %h stray", bank_check, bank_trial,
                    bank_mask_seed, edge_number - bank_reset_edge, bank, pair, address, bank_data[m]);
        end
      end else if (reads_on) begin
        last_read[bank_owner[bank]] = edge_number;
        if (word_group[bank][pair][address] == WORD_STRAY) begin
          bank_counts[bank_check].stray_reads++;
          text = "";
          foreach (trial_strays[i])
            if (trial_strays[i].macro == m && trial_strays[i].address == address)
              text = $sformatf(", written at edge E%+0d with %h", trial_strays[i].edge_number - bank_reset_edge,
                               trial_strays[i].data);
          bank_fault($sformatf(" read of bank %0d pair %0d address 0x%02h at edge E%+0d, last written by a stray write%s",
                               bank, pair, address, edge_number - bank_reset_edge, text));
        end else if (word_group[bank][pair][address] != bank_owner[bank]) begin
          bank_counts[bank_check].stale_reads++;
          bank_fault($sformatf(" read of bank %0d pair %0d address 0x%02h at edge E%+0d, written by group %0d, not by group %0d",
                               bank, pair, address, edge_number - bank_reset_edge, word_group[bank][pair][address],
                               bank_owner[bank]));
        end
      end
    end
  endtask

  // source, sink and macros, all handled at the falling edge before the edge that takes them
  bit core_low_at_edge = 1'b0;
  bit west_offered = 1'b0;
  bit east_offered = 1'b0;

  always @(posedge core_clk)
    core_low_at_edge = core_rst_n !== 1'b1;

  always @(negedge core_clk) begin : bank_traffic
    longint next_edge;
    next_edge = core_edge_after(now_ps());

    // the reset discards the groups in the banks and the beats not yet taken
    if (core_low_at_edge) begin
      west_queue.delete();
      east_queue.delete();
      west_offered = 1'b0;
      east_offered = 1'b0;
      west_bank = 0;
      west_index = 0;
      bank_owner = '{-1, -1};
    end

    if (west_offered)
      west_accept();
    if (east_offered && bank_traffic_on)
      east_take(next_edge - 1);

    // next beat on the west port
    west_valid = west_queue.size() > 0;
    if (west_valid) begin
      west_data = west_queue[0].data;
      west_user = west_queue[0].user;
      west_last = west_queue[0].last;
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        bank_fault($sformatf(" s_axis_tready is %b before edge E%+0d", s_axis_tready, next_edge - bank_reset_edge));
    end
    west_offered = west_valid && s_axis_tready === 1'b1;

    east_offered = m_axis_tvalid !== 1'b0;
    if (east_offered && bank_traffic_on && m_axis_tvalid !== 1'b1)
      bank_fault($sformatf(" m_axis_tvalid is %b before edge E%+0d", m_axis_tvalid, next_edge - bank_reset_edge));
    east_seen = '{m_axis_tdata, m_axis_tuser, m_axis_tlast, -1};

    if (bank_traffic_on)
      watch_banks(next_edge, !core_low_at_edge);
  end

  task automatic wait_bank_idle();
    longint limit;
    limit = core_edge_after(now_ps()) + IDLE_LIMIT;
    while ((west_queue.size() > 0 || east_queue.size() > 0) && core_edge_after(now_ps()) < limit)
      @(negedge core_clk);
    if (west_queue.size() > 0 || east_queue.size() > 0) begin
      bank_fault($sformatf(" %0d beats not taken and %0d result beats missing after %0d edges", west_queue.size(),
                           east_queue.size(), IDLE_LIMIT));
      west_queue.delete();
      east_queue.delete();
    end
    repeat (12)
      @(negedge core_clk);
  endtask

  task automatic slot_write(input int slot, input int rows);
    ring_write(REG_ARG0, {11'd0, 1'b1, 4'(rows)});
    run_command(SLOT_WRITE, slot, 0);
  endtask

  task automatic geometry_write(input int data_strips, input int parity_strips);
    write_arguments({52'd0, 4'(parity_strips), 2'd0, 6'(data_strips)});
    run_command(GEOMETRY_WRITE, 0, 0);
  endtask

  // every core reset leaves the slots invalid
  task automatic restore_slots(input string check);
    wait_ring_ready();
    slot_write(ENCODE_SLOT, 8);
    if (check == "h")
      slot_write(REBUILD_SLOT, REBUILD_ROWS);
  endtask

  // groups of each check: three in a stream, and three after the reset that refill banks 0, 1 and 0, the first of
  // them smaller than any group of the stream
  int stream_operation [GROUPS_IN_STREAM];
  int stream_strips [GROUPS_IN_STREAM];

  function automatic void plan_stream(input string check);
    case (check)
      "f": begin
        stream_operation = '{OP_ENCODE, OP_ENCODE, OP_ENCODE};
        stream_strips = '{4, 10, 3};
      end
      "g": begin
        stream_operation = '{OP_DELTA, OP_DELTA, OP_DELTA};
        stream_strips = '{12, 10, 14};
      end
      default: begin
        stream_operation = '{OP_REBUILD, OP_REBUILD, OP_REBUILD};
        stream_strips = '{7, 6, 7};
      end
    endcase
  endfunction

  function automatic void queue_refill(input string check);
    int smallest;
    smallest = stream_strips[0];
    foreach (stream_strips[i])
      smallest = stream_strips[i] < smallest ? stream_strips[i] : smallest;
    bank_first_new_group = encode_group(1 + data_below(smallest - 1));
    case (check)
      "f": begin
        void'(encode_group(1 + data_below(24)));
        void'(delta_group(10 + 2 * data_below(3)));
      end
      "g": begin
        void'(delta_group(10 + 2 * data_below(4)));
        void'(encode_group(1 + data_below(24)));
      end
      default: begin
        void'(rebuild_group(7));
        void'(rebuild_group(6));
      end
    endcase
  endfunction

  longint stream_start;
  int stream_first_group;

  task automatic start_stream();
    stream_start = core_edge_after(now_ps()) + 1;
    wait_until(core_edge_time(stream_start - 1) + RACE_LEAD);
    stream_first_group = group_count;
    for (int i = 0; i < GROUPS_IN_STREAM; i++)
      void'(queue_operation(stream_operation[i], stream_strips[i]));
  endtask

  longint bank_first_write;
  longint bank_window_low;
  longint bank_window_high;

  task automatic bank_setup(input string check);
    if (!bank_traffic_on) begin
      gf_setup();
      for (int bank = 0; bank < 2; bank++)
        for (int pair = 0; pair < 4; pair++)
          for (int a = 0; a < 256; a++)
            word_group[bank][pair][a] = WORD_UNKNOWN;
      clear_pending();
      bank_log = $fopen("race_bank_writes.txt", "w");
      bank_traffic_on = 1'b1;
    end
    bank_check = check;
    bank_trial = -1;
    bank_reset_edge = -1;
    bank_first_new_group = 1 << 30;
    bank_counts[check].in_flight = 0;
    bank_counts[check].strays = 0;
    bank_counts[check].stray_trials = 0;
    bank_counts[check].refilled = 0;
    bank_counts[check].stray_reads = 0;
    bank_counts[check].stale_reads = 0;
    wait_ring_ready();
    if (check == "h") begin
      for (int j = 0; j < 32; j++)
        set_coef_word(SMALL_CODE_SLOT * 32 + j, j < 9 ? small_words[j] : 64'd0);
      geometry_write(6, 3);
      write_arguments({29'd0, 3'(SMALL_CODE_SLOT), REBUILD_MASK});
      run_command(DECODE_BUILD, REBUILD_SLOT, 0);
      geometry_write(24, 8);
    end
    restore_slots(check);

    // window from the first write of the second group to its last read, found without a reset
    plan_stream(check);
    seed_data(seed);
    first_write.delete();
    last_read.delete();
    start_stream();
    wait_bank_idle();
    if (!first_write.exists(stream_first_group + 2) || !last_read.exists(stream_first_group + 1))
      bench_error($sformatf("bank check %s: the stream was not written and read", check));
    bank_first_write = first_write[stream_first_group] - stream_start;
    bank_window_low = first_write[stream_first_group + 1] - stream_start - 1;
    bank_window_high = last_read[stream_first_group + 1] - stream_start + 1;
    $display("race: window %s: core edges B-1 to B+%0d, B = first write of the second group, %0d edges after the first beat of the stream, first write of the third group at B+%0d, last read of the second at B+%0d",
             check, bank_window_high - bank_window_low - 1, bank_window_low + 1,
             first_write[stream_first_group + 2] - stream_start - bank_window_low - 1, bank_window_high - bank_window_low - 2);
  endtask

  // checks f, g and h: core reset at each edge from the first write of the second group to its last read, while
  // the first group is read and the third is written
  task automatic check_bank(input string check, input string title);
    longint target;
    int trial;
    int unsigned mask_seed;
    mask_t late;
    string what;
    checks[check].title = title;
    bank_setup(check);
    trial = 0;
    for (longint offset = bank_window_low; offset <= bank_window_high; offset++) begin
      for (int m = 0; m < masks_per_edge[check]; m++) begin
        mask_seed = trial_seed(check, trial);
        late = draw_mask(mask_seed, CORE_FLOPS);
        seed_data(mask_seed);
        bank_trial = trial;
        bank_mask_seed = mask_seed;
        bank_faults = "";
        bank_fault_count = 0;
        trial_strays.delete();
        first_write.delete();
        last_read.delete();
        bank_first_new_group = 1 << 30;
        start_stream();
        target = stream_start + offset;
        bank_reset_edge = target;
        core_race(target, late);
        if (first_write[stream_first_group] - stream_start != bank_first_write)
          bench_error($sformatf("check %s trial %0d: the stream wrote first at edge S+%0d, not S+%0d", check, trial,
                                first_write[stream_first_group] - stream_start, bank_first_write));

        // the groups after the reset
        wait_until(now_ps() + 3 * CORE_PERIOD);
        clear_pending();
        restore_slots(check);
        queue_refill(check);
        if (trial == skip_trial) begin
          skip_macro = 0;
          skip_address = 8'h00;
          foreach (trial_strays[i])
            if (trial_strays[i].macro == 0 && trial_strays[i].address < 8 * group_strips[bank_first_new_group]) begin
              skip_address = trial_strays[i].address;
              break;
            end
          skip_armed = 1'b1;
        end
        wait_bank_idle();
        skip_armed = 1'b0;

        if (trial_strays.size() > 0)
          bank_counts[check].stray_trials++;
        what = {bank_faults, changed_words(-1, -1, '0, '0)};
        if (bank_fault_count > 3)
          what = {what, $sformatf(" %0d more", bank_fault_count - 3)};
        if (what != "")
          record(check, edge_label("B", offset - bank_window_low - 1), mask_seed, late, what);
        checks[check].trials++;
        trial++;
      end
    end
    bank_trial = -1;
    bank_reset_edge = -1;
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
    string text;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("checks=%s", run_checks));
    void'($value$plusargs("flip=%h", flip_address));
    // +skip_refill=N: in trial N of checks f, g and h, the first group after the reset does not write one word that
    // it reads (one hit by a stray write where there is one), so the check must fail
    void'($value$plusargs("skip_refill=%d", skip_trial));
    masks_per_edge["a"] = 64;
    masks_per_edge["b"] = 32;
    masks_per_edge["c"] = 64;
    masks_per_edge["d"] = 32;
    masks_per_edge["e"] = 256;
    masks_per_edge["f"] = 3;
    masks_per_edge["g"] = 3;
    masks_per_edge["h"] = 3;
    if ($value$plusargs("masks=%d", masks))
      foreach (masks_per_edge[check])
        masks_per_edge[check] = masks;
    mask_log = $fopen("race_masks.txt", "w");
    $display("race: seed %0d, %0d core and %0d ring flip-flops, masks per edge a %0d b %0d c %0d d %0d e %0d f %0d g %0d h %0d",
             seed, CORE_FLOPS, RING_FLOPS, masks_per_edge["a"], masks_per_edge["b"], masks_per_edge["c"],
             masks_per_edge["d"], masks_per_edge["e"], masks_per_edge["f"], masks_per_edge["g"], masks_per_edge["h"]);

    // both resets from the start, the array filled with known words
    for (int a = 0; a < 256; a++)
      set_coef_word(a, fill_word(a));
    wait_until(20 * CORE_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_until(now_ps() + 5 * RING_PERIOD);
    ring_read(REG_ID, value);
    if (value !== 16'hec02)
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
          "f": check_bank("f", "core reset in encode traffic, bank writes and reads");
          "g": check_bank("g", "core reset in delta update traffic, bank writes and reads");
          "h": check_bank("h", "core reset in rebuild traffic, bank writes and reads");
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
      else if (bank_counts.exists(check)) begin
        $display("  bank writes from the reset edge on: %0d of beats taken before it, %0d stray in %0d trials, %0d stray words written again by a later group",
                 bank_counts[check].in_flight, bank_counts[check].strays, bank_counts[check].stray_trials,
                 bank_counts[check].refilled);
        $display("  reads of a word last written by a stray write: %0d, reads of a word that its group did not write: %0d",
                 bank_counts[check].stray_reads, bank_counts[check].stale_reads);
        if (bank_counts[check].strays > 0) begin
          text = "";
          foreach (bank_counts[check].stray_edges[edge_name])
            text = {text, $sformatf(" %s:%0d", edge_name, bank_counts[check].stray_edges[edge_name])};
          $display("  stray writes by edge, E = reset edge:%s", text);
        end
      end else
        $display("  trials that ended with the new word: %0d", checks[check].hits);
    end
    if (bench_errors > 0)
      $display("race: %0d bench errors", bench_errors);
    $fclose(mask_log);
    if (bank_traffic_on)
      $fclose(bank_log);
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
