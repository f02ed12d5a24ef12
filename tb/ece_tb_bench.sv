`timescale 1ns/1ps

package ece_tb_bench_pkg;
  import ece_tb_pkg::*;

  class Bench;
    virtual ece_tb_if vif;
    mailbox #(bit) reset_changes;
    string test_name = "workload";
    real core_period = 6.451;
    real ring_period = 20.0;
    int failures = 0;

    Random rng;
    Random ring_rng;
    Random sink_rng;
    Random idle_rng;

    function new(virtual ece_tb_if bus, mailbox #(bit) resets, string name, int seed, real period);
      vif = bus;
      reset_changes = resets;
      test_name = name;
      core_period = period;
      rng = new(seed);
      ring_rng = new(seed + 1000);
      sink_rng = new(seed + 2000);
      idle_rng = new(seed + 3000);
      for (int i = 0; i < 256; i++)
        coef_model[i] = 'x;
      core_model_reset();
      ring_model_reset();
      core_reset_minimum = 16.0 * core_period > 100.0 ? 16.0 * core_period : 100.0;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 25)
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    endfunction

    function void note(string message);
      $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    // port processes
    task start();
      fork
        count_core_edges();
        count_ring_edges();
        west_source();
        east_sink();
        ring_controller();
      join_none
    endtask

    // edge counters and reset windows
    int core_edge = 0;
    int core_post = 0;
    int ring_post = 0;
    bit core_checks_on = 1'b0;
    bit ring_checks_on = 1'b0;

    task count_core_edges();
      forever begin
        @(posedge vif.core_clk);
        core_edge++;
        if (!vif.core_rst_n)
          core_post = 0;
        else if (core_post < 3)
          core_post++;
      end
    endtask

    task count_ring_edges();
      forever begin
        @(posedge vif.ring_clk);
        if (!vif.ring_rst_n)
          ring_post = 0;
        else if (ring_post < 4)
          ring_post++;
      end
    endtask

    function bit core_in_reset_window();
      return !vif.core_rst_n || core_post < 3;
    endfunction

    // core domain as the bench expects it
    logic [63:0] coef_model [256];
    bit slot_valid_model [SLOTS];
    int slot_rows_model [SLOTS];
    int geometry_d = 24;
    int geometry_m = 8;
    int groups_completed = 0;
    int groups_in_error = 0;

    function void core_model_reset();
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid_model[s] = 1'b0;
        slot_rows_model[s] = 0;
      end
      geometry_d = 24;
      geometry_m = 8;
      groups_completed = 0;
      groups_in_error = 0;
    endfunction

    // groups
    int group_count = 0;
    int group_n [MAX_GROUPS];
    int group_k [MAX_GROUPS];
    bit group_timed [MAX_GROUPS];
    int group_offer_edge [MAX_GROUPS];
    int group_first_edge [MAX_GROUPS];
    int group_last_edge [MAX_GROUPS];
    int group_beats_in [MAX_GROUPS];
    int group_read [MAX_GROUPS][OFFSETS];
    int group_error_offset [MAX_GROUPS];
    int group_offset_error [MAX_GROUPS];
    int group_beats_out [MAX_GROUPS];

    // read schedule of the specification, fed with the edge of each group's last accepted beat
    int schedule_last_read = -1000000;
    int schedule_last_k = 1;
    int max_latency = -1;
    int timed_offsets = 0;

    function void schedule_restart();
      schedule_last_read = -1000000;
      schedule_last_k = 1;
    endfunction

    function void schedule_group(int g, int accept_edge);
      int read;
      int n;
      n = group_n[g];
      read = accept_edge + 3;
      if (schedule_last_read + 1 > read)
        read = schedule_last_read + 1;
      read--;
      for (int o = 0; o < OFFSETS; o++)
        for (int p = 0; p < n; p++) begin
          read++;
          if (p == n - 1) begin
            if (read < schedule_last_read + schedule_last_k)
              read = schedule_last_read + schedule_last_k;
            group_read[g][o] = read;
            schedule_last_read = read;
            schedule_last_k = group_k[g];
          end
        end
    endfunction

    // west source
    source_beat_t source_queue [$];
    source_beat_t source_beat;
    bit source_presenting = 1'b0;

    int watch_group = -1;
    realtime watch_accept_times [$];

    function void source_accept(int edge_number);
      int g;
      g = source_beat.group;
      if (g == watch_group)
        watch_accept_times.push_back($realtime);
      if (g >= 0) begin
        group_beats_in[g]++;
        if (group_first_edge[g] < 0)
          group_first_edge[g] = edge_number;
        if (source_beat.last) begin
          group_last_edge[g] = edge_number;
          if (group_timed[g])
            schedule_group(g, edge_number);
        end
      end
    endfunction

    task west_source();
      logic ready;
      forever begin
        @(negedge vif.core_clk);
        ready = vif.s_axis_tready;
        if (core_checks_on && core_in_reset_window() && ready !== 1'b0)
          fail($sformatf("s_axis_tready is %b in core reset or in the two cycles after it", ready));
        if (core_checks_on && !core_in_reset_window() && ready !== 1'b0 && ready !== 1'b1)
          fail("s_axis_tready is unknown");
        if (!source_presenting && source_queue.size() > 0 && vif.core_rst_n) begin
          if (source_queue[0].gap > 0)
            source_queue[0].gap--;
          else begin
            source_beat = source_queue.pop_front();
            source_presenting = 1'b1;
            if (source_beat.group >= 0 && group_offer_edge[source_beat.group] < 0)
              group_offer_edge[source_beat.group] = core_edge + 1;
          end
        end
        if (source_presenting) begin
          vif.s_axis_tvalid = 1'b1;
          vif.s_axis_tdata = source_beat.data;
          vif.s_axis_tuser = source_beat.user;
          vif.s_axis_tlast = source_beat.last;
        end else begin
          vif.s_axis_tvalid = 1'b0;
          vif.s_axis_tdata = {idle_rng.next(), idle_rng.next(), idle_rng.next(), idle_rng.next()};
          vif.s_axis_tuser = 10'(idle_rng.next());
          vif.s_axis_tlast = idle_rng.chance(50);
        end
        if (source_presenting && ready === 1'b1 && vif.core_rst_n) begin
          source_accept(core_edge + 1);
          source_presenting = 1'b0;
        end
      end
    endtask

    function void push_beat(logic [255:0] data, int strip, int slot, int operation, bit last, int gap, int g);
      source_beat_t beat;
      beat.data = data;
      beat.user = {2'(operation), 3'(slot), 5'(strip)};
      beat.last = last;
      beat.gap = gap;
      beat.group = g;
      source_queue.push_back(beat);
    endfunction

    // east sink and scoreboard
    expected_beat_t expected_queue [$];
    int sink_mode = READY_HIGH;
    int sink_percent = 50;
    bit sink_previous_valid = 1'b0;
    bit sink_previous_taken = 1'b0;
    logic [263:0] sink_previous_beat = '0;
    int sink_present_edge = 0;
    int beats_taken = 0;
    int sink_phase = 0;

    function void check_beat(int present_edge);
      expected_beat_t expected;
      int g;
      int row;
      int offset;
      bit error;
      row = int'(vif.m_axis_tuser[2:0]);
      offset = int'(vif.m_axis_tuser[5:3]);
      error = vif.m_axis_tuser[6];
      beats_taken++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected beat row %0d offset %0d error %b last %b", row, offset, error, vif.m_axis_tlast));
        return;
      end
      expected = expected_queue.pop_front();
      g = expected.group;
      group_beats_out[g]++;
      if (row != expected.row || offset != expected.offset)
        fail($sformatf("group %0d: beat row %0d offset %0d, expected row %0d offset %0d", g, row, offset, expected.row,
                       expected.offset));
      if (vif.m_axis_tlast !== expected.last)
        fail($sformatf("group %0d row %0d offset %0d: TLAST %b, expected %b", g, row, offset, vif.m_axis_tlast,
                       expected.last));
      if (vif.m_axis_tuser[6] !== 1'b0 && vif.m_axis_tuser[6] !== 1'b1)
        fail($sformatf("group %0d row %0d offset %0d: error bit unknown", g, row, offset));
      case (expected.error)
        CLEAR:
          if (error)
            fail($sformatf("group %0d row %0d offset %0d: error bit set", g, row, offset));
        SET:
          if (!error)
            fail($sformatf("group %0d row %0d offset %0d: error bit clear, expected set", g, row, offset));
        default: begin
          // an error that a command raised stays on for the rest of the group, for whole offsets
          if (row == 0 && !expected.last) begin
            if (!error && group_error_offset[g] <= offset)
              fail($sformatf("group %0d offset %0d: error bit clear after offset %0d had it", g, offset,
                             group_error_offset[g]));
            if (error && group_error_offset[g] > offset)
              group_error_offset[g] = offset;
            group_offset_error[g] = int'(error);
          end else if (!expected.last && int'(error) != group_offset_error[g])
            fail($sformatf("group %0d offset %0d: rows of one offset differ in the error bit", g, offset));
        end
      endcase
      if (!error) begin
        if (vif.m_axis_tdata !== expected.data)
          fail($sformatf("group %0d row %0d offset %0d: data %h, expected %h", g, row, offset, vif.m_axis_tdata,
                         expected.data));
      end
      if (group_timed[g]) begin
        int due;
        due = group_read[g][expected.offset] + 4 + expected.row;
        if (present_edge != due)
          fail($sformatf("group %0d row %0d offset %0d on m_axis at edge %0d, the read schedule gives %0d", g,
                         expected.row, expected.offset, present_edge, due));
        if (expected.row == 0) begin
          timed_offsets++;
          if (present_edge - group_read[g][expected.offset] > max_latency)
            max_latency = present_edge - group_read[g][expected.offset];
        end
      end
      if (expected.last) begin
        groups_completed = (groups_completed + 1) & COUNT_MASK;
        if (error && groups_in_error != COUNT_MASK)
          groups_in_error++;
      end
    endfunction

    function bit sink_ready();
      case (sink_mode)
        READY_HIGH:
          return 1'b1;
        READY_LOW:
          return 1'b0;
        READY_ALTERNATE: begin
          sink_phase++;
          return sink_phase[0];
        end
        READY_BURSTS: begin
          // high, low, high patterns of one to three cycles
          sink_phase++;
          return (sink_phase % 7) inside {0, 2, 3, 5};
        end
        default:
          return sink_rng.chance(sink_percent);
      endcase
    endfunction

    task east_sink();
      logic valid;
      logic ready;
      logic [263:0] beat;
      forever begin
        @(negedge vif.core_clk);
        valid = vif.m_axis_tvalid;
        beat = {vif.m_axis_tlast, vif.m_axis_tuser, vif.m_axis_tdata};
        if (core_checks_on && core_in_reset_window()) begin
          if (valid !== 1'b0)
            fail($sformatf("m_axis_tvalid is %b in core reset or in the two cycles after it", valid));
          sink_previous_valid = 1'b0;
          sink_previous_taken = 1'b0;
        end else if (core_checks_on) begin
          if (valid !== 1'b0 && valid !== 1'b1)
            fail("m_axis_tvalid is unknown");
          if (sink_previous_valid && !sink_previous_taken) begin
            if (valid !== 1'b1)
              fail("m_axis_tvalid fell before its beat was taken");
            else if (beat !== sink_previous_beat)
              fail("m_axis beat changed before it was taken");
          end
          if (valid === 1'b1 && (!sink_previous_valid || sink_previous_taken))
            sink_present_edge = core_edge;
        end
        ready = sink_ready();
        vif.m_axis_tready = ready;
        if (core_checks_on && !core_in_reset_window()) begin
          sink_previous_valid = (valid === 1'b1);
          sink_previous_taken = (valid === 1'b1) && ready;
          sink_previous_beat = beat;
          if (valid === 1'b1 && ready)
            check_beat(sink_present_edge);
        end
      end
    endtask

    // ring as seen by the controller
    ring_word_t ring_tx [$];
    ring_reply_t ring_rx [$];
    ring_word_t ring_previous = '0;
    bit ring_previous_valid = 1'b0;
    bit ring_previous_frame_word = 1'b0;
    realtime ring_mark_time = 0;
    int ring_mark_count = 0;
    bit ring_lock = 1'b0;

    task ring_controller();
      ring_reply_t reply;
      ring_word_t next;
      bit lost;
      forever begin
        @(negedge vif.ring_clk);
        reply.frame = vif.ring_out_frame;
        reply.data = vif.ring_out_data;
        lost = ring_post < 3 || !vif.ring_rst_n;
        reply.lost = lost;
        if (ring_checks_on && ring_previous_valid) begin
          if (lost) begin
            if (vif.ring_out_frame !== 1'b0 || vif.ring_out_data !== 16'h0000)
              fail($sformatf("ring output %b %h in ring reset or before the third edge after it", vif.ring_out_frame,
                             vif.ring_out_data));
          end else if (ring_post == 3 && vif.ring_out_frame === 1'b0 && vif.ring_out_data === 16'h0000
                     && (ring_previous.frame !== 1'b0 || ring_previous.data !== 16'h0000)) begin
            fail("ring stage still clear after the third rising edge of ring_clk after ring_rst_n rose");
          end else if (!ring_previous_frame_word) begin
            if (vif.ring_out_frame !== ring_previous.frame || vif.ring_out_data !== ring_previous.data)
              fail($sformatf("ring word %b %h outside a frame came out as %b %h", ring_previous.frame,
                             ring_previous.data, vif.ring_out_frame, vif.ring_out_data));
          end
        end
        if (ring_previous_valid && ring_previous_frame_word)
          ring_rx.push_back(reply);
        if (ring_tx.size() > 0) begin
          next = ring_tx.pop_front();
          ring_previous_frame_word = 1'b1;
          if (next.mark) begin
            ring_mark_time = $realtime + ring_period / 2.0;
            ring_mark_count++;
          end
        end else begin
          next.frame = 1'b0;
          next.data = 16'(ring_rng.next());
          next.mark = 1'b0;
          ring_previous_frame_word = 1'b0;
        end
        vif.ring_in_frame = next.frame;
        vif.ring_in_data = next.data;
        ring_previous = next;
        ring_previous_valid = 1'b1;
      end
    endtask

    task ring_acquire();
      while (ring_lock)
        @(posedge vif.ring_clk);
      ring_lock = 1'b1;
    endtask

    function void ring_push_frame(bit write, logic [7:0] address, logic [15:0] data, logic [7:0] hops,
                                  logic [15:0] status_word);
      ring_tx.push_back({1'b1, hops, write, 7'b0, 1'b0});
      ring_tx.push_back({1'b0, 8'h00, address, 1'b0});
      ring_tx.push_back({1'b0, data, 1'b1});
      ring_tx.push_back({1'b0, status_word, 1'b0});
    endfunction

    // checks the four words that came back and gives word 2 and the status
    function bit ring_check_reply(bit write, logic [7:0] address, logic [15:0] data, logic [7:0] hops,
                                  logic [15:0] status_word, ring_reply_t reply [4], bit may_lose,
                                            output logic [15:0] value, output logic [1:0] status);
      string what;
      what = $sformatf("%s of 0x%02h (hops %0d)", write ? "write" : "read", address, hops);
      value = 16'hxxxx;
      status = 2'bxx;
      for (int w = 0; w < 4; w++)
        if (reply[w].lost) begin
          if (!may_lose)
            fail($sformatf("ring %s: word %0d lost in ring reset", what, w));
          return 1'b0;
        end
      if (reply[0].frame !== 1'b1 || reply[0].data !== {8'(hops - 8'd1), write, 7'b0})
        fail($sformatf("ring %s: header came out as %b %h", what, reply[0].frame, reply[0].data));
      if (reply[1].frame !== 1'b0 || reply[1].data !== {8'h00, address})
        fail($sformatf("ring %s: address word came out as %b %h", what, reply[1].frame, reply[1].data));
      if (reply[2].frame !== 1'b0)
        fail($sformatf("ring %s: frame mark on word 2", what));
      if (reply[3].frame !== 1'b0)
        fail($sformatf("ring %s: frame mark on word 3", what));
      value = reply[2].data;
      if (hops != 8'h00) begin
        if (reply[2].data !== data || reply[3].data !== status_word)
          fail($sformatf("ring %s: a frame for another node was changed (%h %h)", what, reply[2].data, reply[3].data));
        status = RING_NONE;
      end else begin
        status = reply[3].data[1:0];
        if (reply[3].data[15:2] !== 14'h0)
          fail($sformatf("ring %s: status word %h", what, reply[3].data));
        if (write && reply[2].data !== data)
          fail($sformatf("ring %s: data word of a write came out as %h", what, reply[2].data));
        if (^reply[2].data === 1'bx)
          fail($sformatf("ring %s: data word unknown", what));
      end
      return 1'b1;
    endfunction

    task ring_collect(output ring_reply_t reply [4]);
      while (ring_rx.size() < 4)
        @(posedge vif.ring_clk);
      for (int w = 0; w < 4; w++)
        reply[w] = ring_rx.pop_front();
    endtask

    realtime frame_sample_time = 0;

    task ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                    output logic [15:0] value, output logic [1:0] status, input logic [7:0] hops = 8'h00,
                              input bit may_lose = 1'b0);
      ring_reply_t reply [4];
      ring_acquire();
      ring_push_frame(write, address, data, hops, 16'h0000);
      ring_collect(reply);
      frame_sample_time = ring_mark_time;
      ring_lock = 1'b0;
      void'(ring_check_reply(write, address, data, hops, 16'h0000, reply, may_lose, value, status));
    endtask

    task ring_write(input logic [7:0] address, input logic [15:0] data,
                    input logic [1:0] expected = RING_ACCEPTED);
      logic [15:0] value;
      logic [1:0] status;
      ring_frame(1'b1, address, data, value, status);
      if (status !== expected)
        fail($sformatf("ring write of %h to 0x%02h: status %0d, expected %0d", data, address, status, expected));
    endtask

    task ring_read(input logic [7:0] address, output logic [15:0] value,
                   input logic [1:0] expected = RING_ACCEPTED);
      logic [1:0] status;
      ring_frame(1'b0, address, 16'h5a5a, value, status);
      if (status !== expected)
        fail($sformatf("ring read of 0x%02h: status %0d, expected %0d", address, status, expected));
    endtask

    task ring_expect(input logic [7:0] address, input logic [15:0] expected, input string what);
      logic [15:0] value;
      ring_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: 0x%02h reads %h, expected %h", what, address, value, expected));
    endtask

    // ring domain as the bench expects it
    logic [15:0] arg_shadow [4];
    bit arg_known [4];
    int tag_model = 0;
    logic [15:0] command_model = 16'h0000;
    realtime command_time = 0;
    realtime answer_time = 0;
    realtime pending_time = 0;
    int busy_answers = 0;

    // last answer taken, which ANSWER0 to ANSWER3 and ANSWER_TAG hold until the next one is taken
    logic [63:0] answer_model = '0;
    int answer_tag_model = 0;
    bit answer_known = 1'b1;

    function void ring_model_reset();
      for (int w = 0; w < 4; w++) begin
        arg_shadow[w] = 16'h0000;
        arg_known[w] = 1'b1;
      end
      tag_model = 0;
      command_model = 16'h0000;
      answer_model = '0;
      answer_tag_model = 0;
      answer_known = 1'b1;
    endfunction

    function logic [15:0] command_word(logic [3:0] opcode, int slot, int strip);
      return {4'h0, 5'(strip), 3'(slot), opcode};
    endfunction

    task write_arguments(input logic [63:0] argument);
      for (int w = 0; w < 4; w++)
        if (!arg_known[w] || arg_shadow[w] !== argument[16 * w +: 16]) begin
          ring_write(REG_ARG0 + 8'(w), argument[16 * w +: 16]);
          arg_shadow[w] = argument[16 * w +: 16];
          arg_known[w] = 1'b1;
        end
    endtask

    task wait_answer(output logic [15:0] status_value, input int limit_ns = 60000);
      realtime start;
      start = $realtime;
      pending_time = command_time;
      answer_known = 1'b0;
      forever begin
        ring_read(REG_STATUS, status_value);
        if (status_value[ST_CMD_PENDING] !== 1'b1)
          break;
        pending_time = frame_sample_time;
        if (status_value[ST_ANS_VALID] !== 1'b0)
          fail($sformatf("STATUS %h: ANS_VALID set while CMD_PENDING", status_value));
        if ($realtime - start > limit_ns) begin
          fail("no answer to a core command");
          break;
        end
      end
      answer_time = frame_sample_time;
    endtask

    // issues one core command and waits for its answer
    task core_command(input logic [3:0] opcode, input int slot, input int strip, input logic [63:0] argument,
                      output logic [63:0] answer, output bit error, input bit read_answer = 1'b1);
      logic [15:0] value;
      logic [1:0] status;
      logic [15:0] word;
      answer = '0;
      error = 1'b1;
      write_arguments(argument);
      word = command_word(opcode, slot, strip);
      forever begin
        ring_frame(1'b1, REG_COMMAND, word, value, status);
        if (status === RING_ACCEPTED)
          break;
        if (status === RING_BUSY) begin
          busy_answers++;
          wait_answer(value);
          continue;
        end
        fail($sformatf("COMMAND %h: status %0d", word, status));
        return;
      end
      command_time = frame_sample_time;
      tag_model = (tag_model + 1) % 16;
      command_model = word;
      wait_answer(value);
      if (value[ST_ANS_VALID] !== 1'b1 || value[ST_CMD_ABORTED] !== 1'b0)
        fail($sformatf("COMMAND %h: STATUS %h after the answer", word, value));
      error = value[ST_ANS_ERROR];
      ring_expect(REG_ANSWER_TAG, 16'(tag_model), "answer tag");
      if (read_answer)
        for (int w = 0; w < 4; w++) begin
          ring_read(REG_ANSWER0 + 8'(w), value);
          answer[16 * w +: 16] = value;
        end

      // the write commands answer with zero data
      answer_model = read_answer ? answer : 64'h0;
      answer_tag_model = tag_model;
      answer_known = read_answer || opcode inside {CMD_COEF_WRITE, CMD_SLOT_WRITE, CMD_GEOMETRY_WRITE};
    endtask

    // an answer that is not taken must leave the answer registers alone
    task answer_expect(input string what);
      if (!answer_known) begin
        fail($sformatf("%s: the bench does not know the last answer taken", what));
        return;
      end
      for (int w = 0; w < 4; w++)
        ring_expect(REG_ANSWER0 + 8'(w), answer_model[16 * w +: 16], what);
      ring_expect(REG_ANSWER_TAG, 16'(answer_tag_model), what);
    endtask

    task coef_write(input int slot, input int strip, input logic [63:0] word);
      logic [63:0] answer;
      bit error;
      core_command(CMD_COEF_WRITE, slot, strip, word, answer, error, 1'b0);
      if (error)
        fail($sformatf("COEF_WRITE slot %0d strip %0d answered with error", slot, strip));
      coef_model[slot * 32 + strip] = word;
    endtask

    task coef_read(input int slot, input int strip, output logic [63:0] word);
      bit error;
      core_command(CMD_COEF_READ, slot, strip, 64'h0, word, error);
      if (error)
        fail($sformatf("COEF_READ slot %0d strip %0d answered with error", slot, strip));
    endtask

    task slot_write(input int slot, input int rows, input bit valid, input bit expect_error = 1'b0);
      logic [63:0] answer;
      bit error;
      core_command(CMD_SLOT_WRITE, slot, 0, {59'h0, valid, 4'(rows)}, answer, error, 1'b0);
      if (error !== expect_error)
        fail($sformatf("SLOT_WRITE slot %0d rows %0d valid %0d: error %0d", slot, rows, valid, error));
      if (!error) begin
        slot_valid_model[slot] = valid;
        slot_rows_model[slot] = rows;
      end
    endtask

    task slot_expect(input int slot, input string what);
      logic [63:0] answer;
      bit error;
      core_command(CMD_SLOT_READ, slot, 0, 64'h0, answer, error);
      if (error || answer[4] !== slot_valid_model[slot] || answer[63:5] !== '0
          || (slot_valid_model[slot] && answer[3:0] != slot_rows_model[slot]))
        fail($sformatf("%s: SLOT_READ slot %0d gives %h error %0d, expected valid %0d rows %0d", what, slot, answer,
                       error, slot_valid_model[slot], slot_rows_model[slot]));
    endtask

    task geometry_write(input int d, input int m, input bit expect_error = 1'b0);
      logic [63:0] answer;
      bit error;
      core_command(CMD_GEOMETRY_WRITE, 0, 0, {52'h0, 4'(m), 2'b00, 6'(d)}, answer, error, 1'b0);
      if (error !== expect_error)
        fail($sformatf("GEOMETRY_WRITE %0d+%0d: error %0d", d, m, error));
      if (!error) begin
        geometry_d = d;
        geometry_m = m;
      end
    endtask

    task geometry_expect(input string what);
      logic [63:0] answer;
      bit error;
      core_command(CMD_GEOMETRY_READ, 0, 0, 64'h0, answer, error);
      if (error || answer !== {52'h0, 4'(geometry_m), 2'b00, 6'(geometry_d)})
        fail($sformatf("%s: GEOMETRY_READ gives %h, expected %0d+%0d", what, answer, geometry_d, geometry_m));
    endtask

    task engine_expect(input string what);
      logic [63:0] answer;
      bit error;
      core_command(CMD_ENGINE_READ, 0, 0, 64'h0, answer, error);
      if (error || answer[15:0] != 16'(groups_completed) || answer[31:16] != 16'(groups_in_error))
        fail($sformatf("%s: ENGINE_READ gives %h, expected %0d completed and %0d in error", what, answer,
                       groups_completed, groups_in_error));
    endtask

    // decode build, with its time checked against what the ring shows
    int max_build_cycles = -1;

    task decode_build(input int target, input int source, input logic [31:0] mask, input bit expect_error,
                      output int cycles);
      logic [63:0] answer;
      bit error;
      int rows;
      real bound;
      real floor;
      rows = popcount32(mask);
      core_command(CMD_DECODE_BUILD, target, 0, {29'h0, 3'(source), mask}, answer, error);
      cycles = int'(answer[31:16]);
      if (error !== expect_error)
        fail($sformatf("DECODE_BUILD %0d from %0d mask %h: error %0d", target, source, mask, error));
      slot_valid_model[target] = 1'b0;
      if (!error) begin
        slot_valid_model[target] = 1'b1;
        slot_rows_model[target] = rows;
        if (answer[3:0] != 4'(rows) || answer[15:4] != 0 || answer[63:32] != 0)
          fail($sformatf("DECODE_BUILD mask %h: answer %h, expected %0d rows", mask, answer, rows));

        // the answer cannot be older than the command nor much younger than the last poll that found it pending
        bound = (answer_time - command_time) / core_period;
        floor = (pending_time - command_time - 10.0 * ring_period) / core_period;
        if (cycles > bound || cycles < floor)
          fail($sformatf("DECODE_BUILD mask %h: %0d build cycles, the ring saw the answer within %0.1f cycles", mask,
                         cycles, bound));
        if (cycles > 4000)
          fail($sformatf("DECODE_BUILD mask %h took %0d cycles", mask, cycles));
        if (cycles > max_build_cycles)
          max_build_cycles = cycles;
      end
    endtask

    // encode slot loading
    task load_encode_slot(input int slot, input int d, input int m, input int count = 32);
      for (int j = 0; j < count; j++)
        coef_write(slot, j, encode_slot_word(d, m, j));
    endtask

    // group under construction
    int build_n = 0;
    int build_strip [64];
    logic [2047:0] build_data [64];
    logic [2047:0] expected_rows [ROWS];

    function void expect_linear(int slot, int k);
      for (int r = 0; r < ROWS; r++)
        expected_rows[r] = '0;
      for (int p = 0; p < build_n; p++)
        for (int r = 0; r < k; r++)
          expected_rows[r] ^= gf_scale(coef_model[slot * 32 + build_strip[p]][8 * r +: 8], build_data[p]);
    endfunction

    function int new_group(int n, int k, bit timed);
      int g;
      g = group_count;
      group_count++;
      if (group_count > MAX_GROUPS)
        $fatal(1, "too many groups");
      group_n[g] = n;
      group_k[g] = k;
      group_timed[g] = timed;
      group_offer_edge[g] = -1;
      group_first_edge[g] = -1;
      group_last_edge[g] = -1;
      group_beats_in[g] = 0;
      group_error_offset[g] = OFFSETS;
      group_offset_error[g] = 0;
      group_beats_out[g] = 0;
      return g;
    endfunction

    function void push_expected(int g, int k, int error, bit use_rows);
      expected_beat_t beat;
      for (int o = 0; o < OFFSETS; o++)
        for (int r = 0; r < k; r++) begin
          beat.row = r;
          beat.offset = o;
          beat.last = (o == OFFSETS - 1 && r == k - 1);
          beat.error = beat.last && error == EITHER ? SET : error;
          beat.data = use_rows ? expected_rows[r][256 * o +: 256] : 'x;
          beat.group = g;
          expected_queue.push_back(beat);
        end
    endfunction

    // queues the group in build_* on the source and its result on the scoreboard
    function int queue_group(int operation, int slot, bit timed = 1'b0, int gap_percent = 0,
                             bit rows_given = 1'b0, bit collision = 1'b0);
      int k;
      int g;
      bit error;
      k = slot_valid_model[slot] ? slot_rows_model[slot] : 1;
      error = !slot_valid_model[slot] || operation == OP_INVALID;
      for (int p = 0; p < build_n; p++)
        if (build_strip[p] >= geometry_d + geometry_m)
          error = 1'b1;
      if (!error && !rows_given)
        expect_linear(slot, k);
      g = new_group(build_n, k, timed && !error);
      for (int p = 0; p < build_n; p++)
        for (int o = 0; o < OFFSETS; o++) begin
          int gap;
          bit last;
          gap = (gap_percent > 0 && rng.chance(gap_percent)) ? 1 + rng.below(3) : 0;
          last = p == build_n - 1 && o == OFFSETS - 1;
          push_beat(build_data[p][256 * o +: 256], build_strip[p], slot, operation, last, gap, g);
        end
      push_expected(g, k, error ? SET : (collision ? EITHER : CLEAR), !error);
      return g;
    endfunction

    task wait_idle(input int limit_cycles = 20000);
      int start;
      start = core_edge;
      while (source_queue.size() > 0 || source_presenting || expected_queue.size() > 0) begin
        @(posedge vif.core_clk);
        if (core_edge - start > limit_cycles) begin
          fail($sformatf("%0d beats not accepted and %0d beats not delivered after %0d cycles", source_queue.size(),
                         expected_queue.size(), limit_cycles));
          source_queue.delete();
          source_presenting = 1'b0;
          expected_queue.delete();
          break;
        end
      end
      repeat (12)
        @(posedge vif.core_clk);
      if (expected_queue.size() > 0)
        fail("beats expected after the engine went idle");
    endtask

    task wait_accepted(input int limit_cycles = 20000);
      int start;
      start = core_edge;
      while (source_queue.size() > 0 || source_presenting) begin
        @(posedge vif.core_clk);
        if (core_edge - start > limit_cycles) begin
          fail("source beats not accepted");
          break;
        end
      end
    endtask

    // cycles in which the source held a beat that was not taken, from the first offer of one group to the last beat
    // of another
    function int ingest_wait(int first, int last);
      int beats;
      beats = 0;
      for (int g = first; g <= last; g++)
        beats += group_beats_in[g];
      return group_last_edge[last] - group_offer_edge[first] + 1 - beats;
    endfunction

    // stripe of a code kept by the bench: data strips, then parities that the bench computes
    logic [2047:0] stripe [STRIPS];

    function void stripe_fill(int d, int m);
      for (int j = 0; j < d; j++)
        stripe[j] = rng.strip();
      stripe_encode(d, m);
    endfunction

    function void stripe_encode(int d, int m);
      for (int q = 0; q < m; q++) begin
        stripe[d + q] = '0;
        for (int j = 0; j < d; j++)
          stripe[d + q] ^= gf_scale(cauchy(m, q, j), stripe[j]);
      end
    endfunction

    function void shuffle_build();
      for (int p = build_n - 1; p > 0; p--) begin
        int other;
        int strip;
        logic [2047:0] data;
        other = rng.below(p + 1);
        strip = build_strip[p];
        data = build_data[p];
        build_strip[p] = build_strip[other];
        build_data[p] = build_data[other];
        build_strip[other] = strip;
        build_data[other] = data;
      end
    endfunction

    // rebuild group of the survivors of a mask, in random order, expecting the lost strips
    function int queue_rebuild(int slot, logic [31:0] mask, int d, int m, bit timed, bit collision = 1'b0);
      int row;
      build_n = 0;
      row = 0;
      for (int j = 0; j < d + m; j++)
        if (mask[j]) begin
          expected_rows[row] = stripe[j];
          row++;
        end else begin
          build_strip[build_n] = j;
          build_data[build_n] = stripe[j];
          build_n++;
        end
      shuffle_build();
      return queue_group(OP_REBUILD, slot, timed, 0, 1'b1, collision);
    endfunction

    function logic [31:0] random_mask(int data_failures, int parity_failures, int d, int m);
      logic [31:0] mask;
      int strip;
      mask = '0;
      while (popcount32(mask & ((32'h1 << d) - 1)) < data_failures) begin
        strip = rng.below(d);
        mask[strip] = 1'b1;
      end
      while (popcount32(mask) < data_failures + parity_failures) begin
        strip = d + rng.below(m);
        mask[strip] = 1'b1;
      end
      return mask;
    endfunction

    // resets
    real core_reset_minimum = 103.216;
    real ring_reset_minimum = 60.0;

    // outputs are judged from the assertion on, except at the first reset, where a random start state only
    // clears at the first clock edge of the reset
    task core_reset(input real low_ns, input bit first = 1'b0);
      realtime release_time;
      release_time = $realtime + low_ns;
      vif.core_rst_n_request = 1'b0;
      reset_changes.put(1'b1);
      source_queue.delete();
      source_presenting = 1'b0;
      expected_queue.delete();
      core_model_reset();
      schedule_restart();
      if (first) begin
        @(posedge vif.core_clk);
        core_checks_on = 1'b1;
      end else begin
        core_checks_on = 1'b1;
        #(0.2);
        if (vif.s_axis_tready !== 1'b0 || vif.m_axis_tvalid !== 1'b0)
          fail($sformatf("s_axis_tready %b and m_axis_tvalid %b just after core_rst_n fell", vif.s_axis_tready,
                         vif.m_axis_tvalid));
      end
      #(release_time - $realtime);
      vif.core_rst_n_request = 1'b1;
      reset_changes.put(1'b1);
    endtask

    // the release of the ring stage is judged only where a run asks for it
    bit strict_release = 1'b0;

    task ring_reset(input real low_ns, input bit first = 1'b0);
      realtime release_time;
      release_time = $realtime + low_ns;
      vif.ring_rst_n_request = 1'b0;
      reset_changes.put(1'b1);
      ring_checks_on = 1'b0;
      ring_model_reset();
      if (first)
        @(posedge vif.ring_clk);
      else begin
        #(0.2);
        if (strict_release && (vif.ring_out_frame !== 1'b0 || vif.ring_out_data !== 16'h0000))
          fail($sformatf("ring output %b %h just after ring_rst_n fell", vif.ring_out_frame, vif.ring_out_data));
      end
      ring_checks_on = strict_release;
      #(release_time - $realtime);
      vif.ring_rst_n_request = 1'b1;
      reset_changes.put(1'b1);
    endtask

    task reset_both(input real core_ns, input real ring_ns, input bit first = 1'b0);
      fork
        core_reset(core_ns, first);
        ring_reset(ring_ns, first);
      join
    endtask

    task wait_core_ready();
      while (core_in_reset_window())
        @(posedge vif.core_clk);
      @(negedge vif.core_clk);
    endtask

    // after both resets: the ring may refuse core commands until it sees the core out of reset
    task wait_ring_ready(input bit clear_flags = 1'b1);
      logic [15:0] value;
      while (ring_post < 3)
        @(posedge vif.ring_clk);
      @(negedge vif.ring_clk);
      forever begin
        ring_read(REG_STATUS, value);
        if (value[ST_CORE_IN_RESET] === 1'b0)
          break;
      end
      if (clear_flags)
        ring_write(REG_STATUS, 16'h0022);
    endtask

    task start_run(input bit minimum);
      #(1.0);
      reset_both(minimum ? core_reset_minimum : 40.0 * core_period, minimum ? ring_reset_minimum : 100.0, 1'b1);
      wait_core_ready();
      wait_ring_ready();
      ring_checks_on = 1'b1;
    endtask

    function void print_latency();
      if (timed_offsets == 0)
        fail("no offset was timed");
      else begin
        $display("FIGURE offset_latency_cycles %0d", max_latency);
        note($sformatf("%0d offsets timed against the read schedule", timed_offsets));
      end
    endfunction

  endclass

endpackage
