`timescale 1ns/1ps

package ece_tb_runs_pkg;
  import ece_tb_pkg::*;
  import ece_tb_bench_pkg::*;

  class Runs extends Bench;

    function new(virtual ece_tb_if bus, mailbox #(bit) resets, string name, int seed, real period);
      super.new(bus, resets, name, seed, period);
    endfunction

    function void build_data_strips(int d);
      build_n = d;
      for (int p = 0; p < d; p++) begin
        build_strip[p] = p;
        build_data[p] = rng.strip();
      end
    endfunction

    function real group_rate(int first, int last);
      int beats;
      beats = 0;
      for (int g = first; g <= last; g++)
        beats += 8 * group_n[g];
      return real'(beats) / real'(group_last_edge[last] - group_first_edge[first] + 1);
    endfunction

    // sustained 24 + 8 encode
    task run_workload();
      int first;
      int last;
      real rate;
      start_run(1'b0);
      geometry_expect("geometry after reset");
      load_encode_slot(0, 24, 8, 24);
      slot_write(0, 8, 1'b1);
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      first = group_count;
      for (int i = 0; i < 10; i++) begin
        build_data_strips(24);
        void'(queue_group(OP_ENCODE, 0, 1'b1));
      end
      last = group_count - 1;
      wait_idle();
      rate = group_rate(first, last);
      $display("FIGURE sustained_beats_per_cycle %0.4f", rate);
      if (rate < 1.0)
        fail($sformatf("sustained rate %0.4f beats per cycle over %0d groups", rate, last - first + 1));
      print_latency();
      engine_expect("after the workload");
    endtask

    // encode of codes with one to eight parities
    task run_encode();
      int code_d [9] = '{4, 6, 10, 20, 3, 26, 9, 2, 24};
      int code_m [9] = '{1, 2, 3, 4, 5, 6, 7, 8, 8};
      start_run(1'b0);
      for (int c = 0; c < 9; c++) begin
        int slot;
        int d;
        int m;
        slot = c % SLOTS;
        d = code_d[c];
        m = code_m[c];
        geometry_write(d, m);
        load_encode_slot(slot, d, m, d);
        slot_write(slot, m, 1'b1);
        repeat (40)
          @(posedge vif.core_clk);
        schedule_restart();

        // all data strips in order, then shuffled, then a random subset
        build_data_strips(d);
        void'(queue_group(OP_ENCODE, slot, 1'b1));
        build_data_strips(d);
        shuffle_build();
        void'(queue_group(OP_ENCODE, slot, 1'b1));
        build_data_strips(d);
        shuffle_build();
        build_n = 1 + rng.below(d);
        void'(queue_group(OP_ENCODE, slot, 1'b1));
        wait_idle();
      end
      geometry_expect("geometry after the last code");
      run_equal_codes();
      print_latency();
      engine_expect("after the encode groups");
    endtask

    // groups with as many strips as rows, taken at one beat per cycle
    task run_equal_codes();
      int sizes [3] = '{5, 3, 1};
      int first;
      int last;
      real rate;

      // 8 + 8 at full rate
      geometry_write(8, 8);
      load_encode_slot(1, 8, 8, 8);
      slot_write(1, 8, 1'b1);
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      first = group_count;
      for (int i = 0; i < 10; i++) begin
        build_data_strips(8);
        void'(queue_group(OP_ENCODE, 1, 1'b1));
      end
      last = group_count - 1;
      wait_idle();
      rate = group_rate(first, last);
      $display("FIGURE equal_beats_per_cycle %0.4f", rate);
      if (rate < 1.0)
        fail($sformatf("8 + 8 encode groups ran at %0.4f beats per cycle", rate));

      // smaller codes with as many strips as rows
      foreach (sizes[i]) begin
        int d;
        d = sizes[i];
        geometry_write(d, d);
        load_encode_slot(2 + i, d, d, d);
        slot_write(2 + i, d, 1'b1);
        repeat (40)
          @(posedge vif.core_clk);
        schedule_restart();
        first = group_count;
        for (int g = 0; g < 10; g++) begin
          build_data_strips(d);
          void'(queue_group(OP_ENCODE, 2 + i, 1'b1));
        end
        last = group_count - 1;
        wait_idle();
        rate = group_rate(first, last);
        note($sformatf("%0d + %0d encode groups: %0.4f beats per cycle", d, d, rate));
        if (rate < 1.0)
          fail($sformatf("%0d + %0d encode groups ran at %0.4f beats per cycle", d, d, rate));
      end

      // 8 + 8 and 3 + 3 groups in turn, so that each offset 0 waits on the row count of the group before
      geometry_write(8, 8);
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      for (int g = 0; g < 6; g++) begin
        build_data_strips(g % 2 == 0 ? 8 : 3);
        void'(queue_group(OP_ENCODE, g % 2 == 0 ? 1 : 3, 1'b1));
      end
      wait_idle();
    endtask

    // delta update of c changed strips of the stripe, chained on the parities the bench keeps
    function int queue_delta(int slot, int changes, int d, int m, bit timed);
      int changed [12];
      logic [2047:0] fresh [12];
      int g;
      for (int c = 0; c < changes; c++) begin
        bit taken;
        do begin
          changed[c] = rng.below(d);
          taken = 1'b0;
          for (int other = 0; other < c; other++)
            if (changed[other] == changed[c])
              taken = 1'b1;
        end while (taken);
        fresh[c] = rng.strip();
      end
      build_n = 0;
      for (int c = 0; c < changes; c++) begin
        build_strip[build_n] = changed[c];
        build_data[build_n] = stripe[changed[c]];
        build_n++;
        build_strip[build_n] = changed[c];
        build_data[build_n] = fresh[c];
        build_n++;
      end
      for (int q = 0; q < m; q++) begin
        build_strip[build_n] = d + q;
        build_data[build_n] = stripe[d + q];
        build_n++;
      end
      g = queue_group(OP_DELTA, slot, timed);

      // the new parities must be those of the new stripe
      for (int c = 0; c < changes; c++)
        stripe[changed[c]] = fresh[c];
      stripe_encode(d, m);
      for (int q = 0; q < m; q++)
        if (expected_rows[q] !== stripe[d + q])
          fail($sformatf("bench: delta result of row %0d differs from the encode of the new stripe", q));
      return g;
    endfunction

    task run_delta();
      int first;
      int last;
      real rate;
      int counts [4] = '{2, 5, 12, 1};
      start_run(1'b0);
      load_encode_slot(2, 24, 8, 32);
      slot_write(2, 8, 1'b1);
      stripe_fill(24, 8);
      repeat (40)
        @(posedge vif.core_clk);

      // a stream of one-strip updates, ten strips and eight rows each
      schedule_restart();
      first = group_count;
      for (int i = 0; i < 10; i++)
        void'(queue_delta(2, 1, 24, 8, 1'b1));
      last = group_count - 1;
      wait_idle();
      rate = group_rate(first, last);
      $display("FIGURE delta_beats_per_cycle %0.4f", rate);
      if (rate < 1.0)
        fail($sformatf("one-strip delta updates ran at %0.4f beats per cycle", rate));

      // wider updates, up to twelve changed strips
      schedule_restart();
      for (int i = 0; i < 4; i++)
        void'(queue_delta(2, counts[i], 24, 8, 1'b1));
      wait_idle();
      print_latency();
      engine_expect("after the delta updates");
    endtask

    // rebuild of one to eight lost strips
    task run_rebuild();
      logic [31:0] masks [8];
      int cycles;
      start_run(1'b0);
      load_encode_slot(0, 24, 8, 32);
      slot_write(0, 8, 1'b1);
      stripe_fill(24, 8);

      // one to seven failures of data and parity, one decode slot each
      for (int f = 1; f < 8; f++) begin
        int data_failures;
        data_failures = rng.below(f + 1);
        masks[f] = random_mask(data_failures, f - data_failures, 24, 8);
        decode_build(f, 0, masks[f], 1'b0, cycles);
      end
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      for (int f = 1; f < 8; f++)
        void'(queue_rebuild(f, masks[f], 24, 8, 1'b1));
      wait_idle();

      // eight failures: all data, half and half, all parity
      masks[1] = random_mask(8, 0, 24, 8);
      masks[2] = random_mask(4, 4, 24, 8);
      masks[3] = random_mask(0, 8, 24, 8);
      for (int s = 1; s <= 3; s++)
        decode_build(s, 0, masks[s], 1'b0, cycles);
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      for (int s = 1; s <= 3; s++)
        void'(queue_rebuild(s, masks[s], 24, 8, 1'b1));
      wait_idle();
      print_latency();
      $display("FIGURE decode_build_cycles %0d", max_build_cycles);
      engine_expect("after the rebuild groups");
    endtask

    // reads a decode slot back and checks that it recovers each failed strip from the survivors the specification names
    task check_decode_slot(input int slot, input logic [31:0] mask, input int d, input int m);
      logic [63:0] words [STRIPS];
      int failed [8];
      int f;
      int data_failures;
      int used_parity;
      bit used [STRIPS];
      f = 0;
      data_failures = 0;
      for (int j = 0; j < STRIPS; j++) begin
        coef_read(slot, j, words[j]);
        coef_model[slot * 32 + j] = words[j];
        used[j] = 1'b0;
        if (mask[j]) begin
          failed[f] = j;
          f++;
          if (j < d)
            data_failures++;
        end
      end
      used_parity = 0;
      for (int j = 0; j < d + m; j++)
        if (!mask[j]) begin
          if (j < d)
            used[j] = 1'b1;
          else if (used_parity < data_failures) begin
            used[j] = 1'b1;
            used_parity++;
          end
        end
      for (int j = 0; j < STRIPS; j++) begin
        if (!used[j] && words[j] !== 64'h0)
          fail($sformatf("decode slot %0d: word of unused strip %0d is %h", slot, j, words[j]));
        if (f < 8 && (words[j] >> (8 * f)) !== 64'h0)
          fail($sformatf("decode slot %0d: strip %0d has bytes in rows %0d to 7 (%h)", slot, j, f, words[j]));
      end
      for (int r = 0; r < f; r++)
        for (int i = 0; i < d; i++) begin
          logic [7:0] sum;
          logic [7:0] target;
          sum = 8'h00;
          for (int j = 0; j < d + m; j++)
            if (used[j])
              sum ^= gf_mul(words[j][8 * r +: 8], j < d ? 8'(j == i) : cauchy(m, j - d, i));
          target = failed[r] < d ? 8'(failed[r] == i) : cauchy(m, failed[r] - d, i);
          if (sum !== target)
            fail($sformatf("decode slot %0d row %0d (strip %0d): column %0d sums to %h, expected %h", slot, r,
                           failed[r], i, sum, target));
        end
    endtask

    // decode builds: eight failures, each error case, and the slot left behind
    task run_decode();
      logic [31:0] mask;
      int cycles;
      int failed;
      int clean;
      start_run(1'b0);
      load_encode_slot(0, 24, 8, 32);
      slot_write(0, 8, 1'b1);
      stripe_fill(24, 8);

      mask = random_mask(8, 0, 24, 8);
      decode_build(5, 0, mask, 1'b0, cycles);
      note($sformatf("eight data strips lost (mask %h): %0d build cycles", mask, cycles));
      slot_expect(5, "after the build");
      check_decode_slot(5, mask, 24, 8);
      void'(queue_rebuild(5, mask, 24, 8, 1'b1));
      wait_idle();

      mask = random_mask(3, 5, 24, 8);
      decode_build(6, 0, mask, 1'b0, cycles);
      check_decode_slot(6, mask, 24, 8);
      void'(queue_rebuild(6, mask, 24, 8, 1'b1));
      wait_idle();

      mask = random_mask(1, 1, 24, 8);
      decode_build(7, 0, mask, 1'b0, cycles);
      check_decode_slot(7, mask, 24, 8);
      void'(queue_rebuild(7, mask, 24, 8, 1'b1));
      wait_idle();
      print_latency();
      $display("FIGURE decode_build_cycles %0d", max_build_cycles);

      // a failed build leaves its target invalid, and a rebuild group on it gives one row with the error bit
      decode_build(5, 0, 32'h0, 1'b1, cycles);
      slot_expect(5, "after a build with no failure");
      void'(queue_rebuild(5, 32'h0000_0001, 24, 8, 1'b0));
      wait_idle();

      // the group on the failed slot is taken without a wait and read on the schedule, and the group after it is clean
      mask = random_mask(9, 0, 24, 8);
      decode_build(6, 0, mask, 1'b1, cycles);
      slot_expect(6, "after a build with nine failures");
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      failed = queue_rebuild(6, mask, 24, 8, 1'b0);
      group_timed[failed] = 1'b1;
      build_data_strips(24);
      clean = queue_group(OP_ENCODE, 0, 1'b1);
      wait_idle();
      if (group_beats_out[failed] != 8 || group_beats_out[clean] != 64)
        fail($sformatf("groups on a failed and a valid slot gave %0d and %0d beats", group_beats_out[failed],
                       group_beats_out[clean]));
      if (ingest_wait(failed, clean) != 0)
        fail($sformatf("ingest held a group on a failed slot and the group after it for %0d cycles",
                       ingest_wait(failed, clean)));

      geometry_write(20, 8);
      decode_build(7, 0, 32'h2000_0008, 1'b1, cycles);
      slot_expect(7, "after a build naming strip 29 of a 20 + 8 code");
      void'(queue_rebuild(7, 32'h0000_0008, 20, 8, 1'b0));
      wait_idle();
      geometry_write(24, 8);

      // the source slot as target
      decode_build(0, 0, 32'h0000_0001, 1'b1, cycles);
      slot_expect(0, "after a build onto its own source");
      slot_write(0, 8, 1'b1);

      // a source whose submatrix is singular
      geometry_write(2, 1);
      coef_write(4, 0, 64'h0);
      coef_write(4, 1, 64'h0000_0000_0000_0037);
      coef_write(4, 2, 64'h0000_0000_0000_0001);
      slot_write(3, 1, 1'b1);
      decode_build(3, 4, 32'h0000_0001, 1'b1, cycles);
      slot_expect(3, "after a singular build");
      geometry_write(24, 8);

      // the encode slot still encodes
      build_data_strips(24);
      void'(queue_group(OP_ENCODE, 0));
      wait_idle();
      engine_expect("after the decode builds");
    endtask

    // commands that meet a group on its own slot, with the east port stalled
    task run_collision();
      logic [31:0] mask_before;
      logic [31:0] mask_after;
      logic [63:0] original;
      int cycles;
      int tag_before;
      int stalled;
      int waiting;
      int held;
      start_run(1'b0);
      load_encode_slot(0, 24, 8, 32);
      slot_write(0, 8, 1'b1);
      stripe_fill(24, 8);
      mask_before = random_mask(2, 2, 24, 8);
      decode_build(3, 0, mask_before, 1'b0, cycles);

      // decode build into the slot of a group that cannot leave
      sink_mode = READY_LOW;
      stalled = queue_rebuild(3, mask_before, 24, 8, 1'b0, 1'b1);
      wait_accepted();
      repeat (40)
        @(posedge vif.core_clk);
      mask_after = random_mask(4, 2, 24, 8);
      tag_before = tag_model;
      fork
        decode_build(3, 0, mask_after, 1'b0, cycles);
        begin
          // a group for the same slot, sent while the build runs, waits at ingest and sees the new slot
          while (tag_model == tag_before)
            @(posedge vif.ring_clk);
          repeat (10)
            @(posedge vif.ring_clk);
          slot_valid_model[3] = 1'b1;
          slot_rows_model[3] = popcount32(mask_after);
          waiting = queue_rebuild(3, mask_after, 24, 8, 1'b0);
          watch_group = waiting;
        end
      join
      note($sformatf("build under a stalled group took %0d cycles", cycles));
      held = 0;
      foreach (watch_accept_times[i])
        if (watch_accept_times[i] < command_time + cycles * core_period)
          held++;
      if (held > 3)
        fail($sformatf("%0d beats of a group for the slot of a running build were accepted during the build", held));
      watch_group = -1;
      repeat (20)
        @(posedge vif.core_clk);
      sink_mode = READY_HIGH;
      wait_idle();
      if (group_beats_out[stalled] != 8 * group_k[stalled])
        fail("the stalled group lost beats");
      note($sformatf("stalled group: error from offset %0d on, TLAST beat in error", group_error_offset[stalled]));
      $display("FIGURE decode_build_cycles %0d", max_build_cycles);

      // coefficient write into the slot of a stalled encode group
      sink_mode = READY_LOW;
      build_data_strips(24);
      stalled = queue_group(OP_ENCODE, 0, 1'b0, 0, 1'b0, 1'b1);
      wait_accepted();
      repeat (40)
        @(posedge vif.core_clk);
      original = coef_model[5];
      coef_write(0, 5, original ^ 64'h0102_0408_1020_4080);
      build_data_strips(24);
      void'(queue_group(OP_ENCODE, 0));
      repeat (20)
        @(posedge vif.core_clk);
      sink_mode = READY_HIGH;
      wait_idle();
      note($sformatf("encode group under a coefficient write: error from offset %0d on", group_error_offset[stalled]));
      coef_write(0, 5, original);

      // row count and geometry written under a stalled group apply to later groups only
      sink_mode = READY_LOW;
      build_data_strips(24);
      build_strip[3] = 27;
      void'(queue_group(OP_ENCODE, 0));
      wait_accepted();
      repeat (20)
        @(posedge vif.core_clk);
      slot_write(0, 3, 1'b1);
      geometry_write(20, 8);
      build_data_strips(20);
      void'(queue_group(OP_ENCODE, 0));
      build_data_strips(24);
      build_strip[1] = 29;
      void'(queue_group(OP_ENCODE, 0));
      repeat (20)
        @(posedge vif.core_clk);
      sink_mode = READY_HIGH;
      wait_idle();
      engine_expect("after the collisions");
    endtask

    // random and patterned east ready, with gaps on the west
    task run_backpressure();
      int modes [6] = '{READY_RANDOM, READY_ALTERNATE, READY_BURSTS, READY_RANDOM, READY_RANDOM, READY_HIGH};
      int percents [6] = '{50, 50, 50, 85, 15, 100};
      start_run(1'b0);
      load_encode_slot(0, 24, 8, 24);
      slot_write(0, 8, 1'b1);
      for (int j = 0; j < 6; j++)
        coef_write(1, j, encode_slot_word(24, 8, j));
      slot_write(1, 3, 1'b1);
      for (int i = 0; i < 6; i++) begin
        sink_mode = modes[i];
        sink_percent = percents[i];
        for (int g = 0; g < 4; g++) begin
          build_data_strips(24);
          shuffle_build();
          build_n = 1 + rng.below(24);
          void'(queue_group(OP_ENCODE, 0, 1'b0, g == 1 ? 30 : 0));
        end
        build_data_strips(6);
        build_n = 1 + rng.below(6);
        void'(queue_group(OP_ENCODE, 1, 1'b0, 10));
        wait_idle(40000);
      end
      note($sformatf("%0d beats taken under back-pressure", beats_taken));
      engine_expect("after the back-pressure groups");
    endtask

    // every ring register and command, busy and retry
    task check_ring_reset_values(input string what);
      logic [15:0] value;
      ring_expect(REG_ID, ID_VALUE, what);
      ring_read(REG_STATUS, value);
      if (value[15:6] !== '0 || value[ST_CMD_PENDING] !== 1'b0 || value[ST_ANS_VALID] !== 1'b0
          || value[ST_ANS_ERROR] !== 1'b0 || value[ST_CMD_ABORTED] !== 1'b0)
        fail($sformatf("%s: STATUS %h", what, value));
      ring_expect(REG_COMMAND, 16'h0000, what);
      ring_expect(REG_TAG, 16'h0000, what);
      for (int w = 0; w < 4; w++) begin
        ring_expect(REG_ARG0 + 8'(w), 16'h0000, what);
        ring_expect(REG_ANSWER0 + 8'(w), 16'h0000, what);
      end
      ring_expect(REG_ANSWER_TAG, 16'h0000, what);
      ring_expect(REG_SCRATCH, 16'h0000, what);
    endtask

    task run_ring();
      logic [15:0] value;
      logic [1:0] status;
      logic [63:0] answer;
      logic [63:0] words [8];
      logic [15:0] values [5];
      ring_reply_t reply [4];
      logic [3:0] undefined [5] = '{4'h0, 4'h9, 4'ha, 4'hc, 4'hf};
      bit error;
      start_run(1'b0);
      check_ring_reset_values("after reset");

      // read-only and unmapped addresses
      ring_write(REG_ID, 16'h1234, RING_ERROR);
      ring_write(REG_TAG, 16'h0005, RING_ERROR);
      ring_write(REG_ANSWER_TAG, 16'h0005, RING_ERROR);
      for (int w = 0; w < 4; w++)
        ring_write(REG_ANSWER0 + 8'(w), 16'hffff, RING_ERROR);
      check_ring_reset_values("after writes to read-only registers");
      foreach (values[i]) begin
        logic [7:0] address;
        address = i == 4 ? 8'hff : 8'h0e + 8'(i * 19);
        ring_write(address, 16'h00ff, RING_ERROR);
        ring_read(address, value, RING_ERROR);
      end

      // read-write registers
      for (int i = 0; i < 3; i++) begin
        for (int w = 0; w < 4; w++) begin
          values[w] = 16'(rng.next());
          ring_write(REG_ARG0 + 8'(w), values[w]);
        end
        values[4] = 16'(rng.next());
        ring_write(REG_SCRATCH, values[4]);
        for (int w = 0; w < 4; w++)
          ring_expect(REG_ARG0 + 8'(w), values[w], "ARG readback");
        ring_expect(REG_SCRATCH, values[4], "SCRATCH readback");
      end

      // frames back to back, writes then reads
      ring_acquire();
      for (int w = 0; w < 5; w++) begin
        values[w] = 16'(rng.next());
        ring_push_frame(1'b1, w == 4 ? REG_SCRATCH : REG_ARG0 + 8'(w), values[w], 8'h00, 16'h0000);
      end
      for (int w = 0; w < 5; w++)
        ring_push_frame(1'b0, w == 4 ? REG_SCRATCH : REG_ARG0 + 8'(w), 16'h0000, 8'h00, 16'h0000);
      for (int i = 0; i < 10; i++) begin
        logic [7:0] address;
        address = (i % 5) == 4 ? REG_SCRATCH : REG_ARG0 + 8'(i % 5);
        ring_collect(reply);
        void'(ring_check_reply(i < 5, address, i < 5 ? values[i % 5] : 16'h0000, 8'h00, 16'h0000, reply, 1'b0, value,
                               status));
        if (status !== RING_ACCEPTED)
          fail($sformatf("back-to-back frame %0d: status %0d", i, status));
        if (i >= 5 && value !== values[i % 5])
          fail($sformatf("back-to-back read of 0x%02h gives %h, written %h", address, value, values[i % 5]));
      end
      ring_lock = 1'b0;
      for (int w = 0; w < 4; w++) begin
        arg_shadow[w] = values[w];
        arg_known[w] = 1'b1;
      end

      // frames for other nodes pass with the hop count decremented and do nothing here
      ring_write(REG_SCRATCH, 16'h0f0f);
      foreach (values[i]) begin
        logic [7:0] hops;
        hops = i == 4 ? 8'hff : 8'(1 + i);
        ring_acquire();
        ring_push_frame(1'b1, REG_SCRATCH, 16'hdead, hops, 16'h0002);
        ring_collect(reply);
        ring_lock = 1'b0;
        void'(ring_check_reply(1'b1, REG_SCRATCH, 16'hdead, hops, 16'h0002, reply, 1'b0, value, status));
      end
      ring_expect(REG_SCRATCH, 16'h0f0f, "after frames for other nodes");

      // a frame cut short before its data word is abandoned
      ring_acquire();
      ring_tx.push_back({1'b1, 8'h00, 1'b1, 7'b0, 1'b0});
      ring_tx.push_back({1'b0, 8'h00, REG_SCRATCH, 1'b0});
      ring_push_frame(1'b0, REG_SCRATCH, 16'h0000, 8'h00, 16'h0000);
      while (ring_rx.size() < 6)
        @(posedge vif.ring_clk);
      void'(ring_rx.pop_front());
      void'(ring_rx.pop_front());
      ring_collect(reply);
      ring_lock = 1'b0;
      void'(ring_check_reply(1'b0, REG_SCRATCH, 16'h0000, 8'h00, 16'h0000, reply, 1'b0, value, status));
      if (status !== RING_ACCEPTED || value !== 16'h0f0f)
        fail($sformatf("read after a cut frame: status %0d, SCRATCH %h", status, value));

      // undefined opcodes are refused and issue nothing
      foreach (undefined[i])
        ring_write(REG_COMMAND, {4'h0, 5'd3, 3'd1, undefined[i]}, RING_ERROR);
      ring_expect(REG_TAG, 16'h0000, "after undefined opcodes");
      ring_expect(REG_COMMAND, 16'h0000, "after undefined opcodes");

      // reads of the core registers after reset
      geometry_expect("geometry after reset");
      ring_expect(REG_TAG, 16'h0001, "TAG after one command");
      ring_expect(REG_COMMAND, command_model, "COMMAND after one command");
      for (int s = 0; s < SLOTS; s++)
        slot_expect(s, "slot after reset");
      engine_expect("counters after reset");

      // coefficient words in every slot, read back
      for (int s = 0; s < SLOTS; s++) begin
        int strip;
        strip = rng.below(32);
        words[s] = rng.next();
        core_command(CMD_COEF_WRITE, s, strip, words[s], answer, error);
        if (error || answer !== 64'h0)
          fail($sformatf("COEF_WRITE answer %h error %0d", answer, error));
        coef_model[s * 32 + strip] = words[s];
        coef_read(s, strip, answer);
        if (answer !== words[s])
          fail($sformatf("COEF_READ slot %0d strip %0d gives %h, written %h", s, strip, answer, words[s]));
      end

      // the argument registers may change while a command is pending
      write_arguments(64'h0123_4567_89ab_cdef);
      ring_write(REG_COMMAND, command_word(CMD_COEF_WRITE, 2, 17));
      tag_model = (tag_model + 1) % 16;
      write_arguments(64'hfedc_ba98_7654_3210);
      wait_answer(value);
      coef_model[2 * 32 + 17] = 64'h0123_4567_89ab_cdef;
      coef_read(2, 17, answer);
      if (answer !== 64'h0123_4567_89ab_cdef)
        fail($sformatf("COEF_WRITE took arguments written after it: %h", answer));

      // slot table
      for (int s = 0; s < SLOTS; s++)
        slot_write(s, s + 1, 1'b1);
      slot_write(2, 0, 1'b1, 1'b1);
      slot_write(3, 9, 1'b1, 1'b1);
      slot_write(4, 15, 1'b1, 1'b1);
      slot_write(5, 0, 1'b0);
      slot_write(6, 12, 1'b0);
      for (int s = 0; s < SLOTS; s++)
        slot_expect(s, "slot table");

      // geometry limits
      geometry_write(31, 1);
      geometry_expect("geometry 31 + 1");
      geometry_write(1, 8);
      geometry_expect("geometry 1 + 8");
      geometry_write(20, 0, 1'b1);
      geometry_write(20, 9, 1'b1);
      geometry_write(0, 4, 1'b1);
      geometry_write(25, 8, 1'b1);
      geometry_expect("geometry after refused writes");
      geometry_write(24, 8);

      // a command while one is pending is busy, and ring registers stay open
      geometry_write(8, 8);
      load_encode_slot(0, 8, 8, 16);
      write_arguments({29'h0, 3'd0, 32'h0000_00ff});
      ring_write(REG_COMMAND, command_word(CMD_DECODE_BUILD, 1, 0));
      tag_model = (tag_model + 1) % 16;
      command_time = frame_sample_time;
      ring_write(REG_COMMAND, command_word(CMD_COEF_WRITE, 1, 0), RING_BUSY);
      ring_write(REG_SCRATCH, 16'h3c3c);
      ring_expect(REG_SCRATCH, 16'h3c3c, "SCRATCH during a command");
      ring_read(REG_STATUS, value);
      if (value[ST_CMD_PENDING] !== 1'b1 || value[ST_ANS_VALID] !== 1'b0)
        fail($sformatf("STATUS %h during a decode build", value));
      ring_expect(REG_TAG, 16'(tag_model), "TAG during a command");
      wait_answer(value);
      if (value[ST_ANS_VALID] !== 1'b1 || value[ST_ANS_ERROR] !== 1'b0)
        fail($sformatf("STATUS %h after the decode build", value));
      for (int w = 0; w < 2; w++) begin
        ring_read(REG_ANSWER0 + 8'(w), value);
        answer[16 * w +: 16] = value;
      end
      if (answer[3:0] !== 4'd8)
        fail($sformatf("decode build answer %h", answer[31:0]));
      slot_valid_model[1] = 1'b1;
      slot_rows_model[1] = 8;
      coef_write(1, 0, 64'h1111_2222_3333_4444);
      coef_read(1, 0, answer);
      if (answer !== 64'h1111_2222_3333_4444)
        fail("coefficient write retried after a build");
      geometry_write(24, 8);

      // eight row-count writes sent back to back, busy ones retried, all read back
      for (int s = 0; s < SLOTS; s++) begin
        bit done;
        done = 1'b0;
        while (!done) begin
          ring_acquire();
          ring_push_frame(1'b1, REG_ARG0, {11'h0, 1'b1, 4'(8 - s)}, 8'h00, 16'h0000);
          ring_push_frame(1'b1, REG_COMMAND, command_word(CMD_SLOT_WRITE, s, 0), 8'h00, 16'h0000);
          ring_collect(reply);
          void'(ring_check_reply(1'b1, REG_ARG0, {11'h0, 1'b1, 4'(8 - s)}, 8'h00, 16'h0000, reply, 1'b0, value,
                                 status));
          ring_collect(reply);
          ring_lock = 1'b0;
          void'(ring_check_reply(1'b1, REG_COMMAND, command_word(CMD_SLOT_WRITE, s, 0), 8'h00, 16'h0000, reply, 1'b0,
                                 value, status));
          if (status === RING_ACCEPTED) begin
            done = 1'b1;
            tag_model = (tag_model + 1) % 16;
          end else if (status === RING_BUSY)
            busy_answers++;
          else
            fail($sformatf("SLOT_WRITE sent back to back: status %0d", status));
        end
        arg_shadow[0] = {11'h0, 1'b1, 4'(8 - s)};
        slot_valid_model[s] = 1'b1;
        slot_rows_model[s] = 8 - s;
      end
      wait_answer(value);
      for (int s = 0; s < SLOTS; s++)
        slot_expect(s, "row counts written back to back");
      ring_expect(REG_TAG, 16'(tag_model), "TAG after wrapping");
      note($sformatf("%0d busy answers, tag at %0d", busy_answers, tag_model));

      // status flags
      ring_write(REG_STATUS, 16'h003f);
      ring_read(REG_STATUS, value);
      if (value[ST_RESET_SEEN] !== 1'b0 || value[ST_CMD_ABORTED] !== 1'b0 || value[ST_ANS_VALID] !== 1'b1
          || value[ST_CORE_IN_RESET] !== 1'b0)
        fail($sformatf("STATUS %h after writing ones", value));
      engine_expect("counters at the end");
    endtask

    // each error case of a group, each followed by a clean group
    task queue_clean_group();
      build_data_strips(24);
      shuffle_build();
      build_n = 2 + rng.below(6);
      void'(queue_group(OP_ENCODE, 0));
    endtask

    function void push_strip(int strip, logic [2047:0] data, int beats, int slot, int operation, bit last_here,
                             int g);
      for (int o = 0; o < beats; o++)
        push_beat(data[256 * o +: 256], strip, slot, operation, last_here && o == beats - 1, 0, g);
    endfunction

    task run_malformed();
      int g;
      int other;
      int first;
      int completed;
      int sent;
      start_run(1'b0);
      load_encode_slot(0, 24, 8, 24);
      slot_write(0, 8, 1'b1);

      // operation 3
      build_data_strips(3);
      void'(queue_group(OP_INVALID, 0));
      queue_clean_group();
      wait_idle();

      // operation 3 on a slot of three rows, and on a slot that is not valid
      slot_write(2, 3, 1'b1);
      build_data_strips(5);
      g = queue_group(OP_INVALID, 2);
      build_data_strips(2);
      other = queue_group(OP_INVALID, 1);
      queue_clean_group();
      wait_idle();
      if (group_beats_out[g] != 24 || group_beats_out[other] != 8)
        fail($sformatf("operation 3 on slots of three rows and none gave %0d and %0d beats", group_beats_out[g],
                       group_beats_out[other]));
      if (ingest_wait(g, other) != 0)
        fail($sformatf("ingest held groups of operation 3 for %0d cycles", ingest_wait(g, other)));

      // slot not valid
      build_data_strips(4);
      g = queue_group(OP_ENCODE, 1);
      queue_clean_group();
      wait_idle();
      if (ingest_wait(g, g) != 0)
        fail($sformatf("ingest held a group on a slot that is not valid for %0d cycles", ingest_wait(g, g)));

      // strip beyond the code
      geometry_write(20, 8);
      build_data_strips(5);
      build_strip[2] = 29;
      void'(queue_group(OP_ENCODE, 0));
      queue_clean_group();
      wait_idle();
      geometry_write(24, 8);

      // strip index changing inside a strip
      g = new_group(3, 8, 1'b0);
      push_strip(0, rng.strip(), 8, 0, OP_ENCODE, 1'b0, g);
      push_strip(1, rng.strip(), 3, 0, OP_ENCODE, 1'b0, g);
      push_strip(7, rng.strip(), 5, 0, OP_ENCODE, 1'b0, g);
      push_strip(2, rng.strip(), 8, 0, OP_ENCODE, 1'b1, g);
      push_expected(g, 8, SET, 1'b0);
      queue_clean_group();
      wait_idle();

      // TLAST inside a strip
      g = new_group(3, 8, 1'b0);
      push_strip(0, rng.strip(), 8, 0, OP_ENCODE, 1'b0, g);
      push_strip(1, rng.strip(), 8, 0, OP_ENCODE, 1'b0, g);
      push_strip(2, rng.strip(), 5, 0, OP_ENCODE, 1'b1, g);
      push_expected(g, 8, SET, 1'b0);
      queue_clean_group();
      wait_idle();

      // TLAST on the first beat
      g = new_group(1, 8, 1'b0);
      push_strip(4, rng.strip(), 1, 0, OP_ENCODE, 1'b1, g);
      push_expected(g, 8, SET, 1'b0);
      queue_clean_group();
      wait_idle();

      // more than 32 strips
      g = new_group(34, 8, 1'b0);
      for (int p = 0; p < 34; p++)
        push_strip(p % 24, rng.strip(), 8, 0, OP_ENCODE, p == 33, g);
      push_expected(g, 8, SET, 1'b0);
      queue_clean_group();
      wait_idle();

      // slot and operation of later beats are ignored
      build_data_strips(4);
      expect_linear(0, 8);
      g = new_group(4, 8, 1'b0);
      for (int p = 0; p < 4; p++)
        for (int o = 0; o < OFFSETS; o++)
          push_beat(build_data[p][256 * o +: 256], p, (p == 0 && o == 0) ? 0 : 5, (p == 0 && o == 0) ? 0 : 3,
                    p == 3 && o == 7, 0, g);
      push_expected(g, 8, CLEAR, 1'b1);
      queue_clean_group();
      wait_idle();

      // a strip index that repeats counts every copy
      build_data_strips(3);
      build_strip[2] = 0;
      void'(queue_group(OP_ENCODE, 0));
      wait_idle();
      engine_expect("after the malformed groups");

      // error count up to all ones and held there, while the completed count wraps
      first = group_count;
      completed = groups_completed;
      send_error_groups(COUNT_MASK - 1 - groups_in_error);
      engine_expect("one error group before the error count is full");
      send_error_groups(1);
      if (groups_in_error != COUNT_MASK)
        fail($sformatf("the bench counts %0d groups in error, not all ones", groups_in_error));
      engine_expect("error count full");
      send_error_groups(300);
      sent = group_count - first;
      if (completed + sent <= COUNT_MASK)
        fail($sformatf("%0d groups completed in all, so the completed count did not wrap", completed + sent));
      engine_expect("300 error groups after the error count filled");
      $display("FIGURE saturation_groups %0d", sent);
    endtask

    // single-beat groups on slot 1, which is not valid, queued in batches that keep the source busy
    task send_error_groups(input int count);
      int first;
      int g;
      first = group_count;
      for (int i = 0; i < count; i++) begin
        g = new_group(1, 1, 1'b0);
        push_beat({rng.next(), rng.next(), rng.next(), rng.next()}, rng.below(STRIPS), 1, OP_ENCODE, 1'b1, 0, g);
        push_expected(g, 1, SET, 1'b0);
        if (source_queue.size() >= 128)
          #(512.0 * core_period);
      end
      wait_idle();
      note($sformatf("%0d single-beat groups accepted in %0d cycles", count,
                     group_last_edge[group_count - 1] - group_offer_edge[first] + 1));
    endtask

    // resets alone and together, in traffic and in commands
    task issue_command(input logic [3:0] opcode, input int slot, input int strip, input logic [63:0] argument);
      write_arguments(argument);
      ring_write(REG_COMMAND, command_word(opcode, slot, strip));
      command_time = frame_sample_time;
      tag_model = (tag_model + 1) % 16;
      command_model = command_word(opcode, slot, strip);
    endtask

    task queue_small_groups(input int count);
      for (int i = 0; i < count; i++) begin
        build_data_strips(4);
        shuffle_build();
        void'(queue_group(OP_ENCODE, 0));
      end
    endtask

    task run_reset();
      logic [15:0] value;
      logic [63:0] answer;
      logic [63:0] kept [4];
      real released;
      int release_edge;
      int g;
      int cycles;
      int taken_before;
      bit error;
      strict_release = 1'b1;
      start_run(1'b1);
      note("both resets at their minimum length from the start");
      check_ring_reset_values("after the first reset");
      for (int j = 0; j < 4; j++)
        coef_write(0, j, encode_slot_word(24, 8, j));
      slot_write(0, 8, 1'b1);
      geometry_write(20, 8);

      // core reset alone in traffic, at its minimum length, and a group offered from its release on
      queue_small_groups(4);
      while (beats_taken < 10)
        @(posedge vif.core_clk);
      @(posedge vif.core_clk);
      #(0.5);
      fork
        core_reset(core_reset_minimum);
        begin
          #(1.0);
          build_data_strips(2);
          g = queue_group(OP_ENCODE, 0);
        end
      join
      release_edge = core_edge;
      wait_core_ready();
      wait_accepted();
      if (group_first_edge[g] != release_edge + 4)
        fail($sformatf("first beat after the core reset accepted at edge %0d, tready rises at edge %0d",
                       group_first_edge[g], release_edge + 3));
      wait_idle();

      // the reset left slot 0 invalid, so that group gave one row in error, and the counters show it
      if (group_last_edge[g] - group_first_edge[g] + 1 != 16)
        fail($sformatf("the group after the core reset took %0d cycles for 16 beats",
                       group_last_edge[g] - group_first_edge[g] + 1));
      if (group_beats_out[g] != 8 || groups_completed != 1 || groups_in_error != 1)
        fail($sformatf("the group after the core reset gave %0d beats, %0d completed and %0d in error",
                       group_beats_out[g], groups_completed, groups_in_error));
      ring_read(REG_STATUS, value);
      if (value[ST_RESET_SEEN] !== 1'b1 || value[ST_CORE_IN_RESET] !== 1'b0)
        fail($sformatf("STATUS %h after a core reset", value));
      ring_write(REG_STATUS, 16'h0002);
      ring_read(REG_STATUS, value);
      if (value[ST_RESET_SEEN] !== 1'b0)
        fail($sformatf("RESET_SEEN not cleared: STATUS %h", value));
      slot_expect(0, "slot after a core reset");
      geometry_expect("geometry after a core reset");
      engine_expect("counters after a core reset");
      slot_write(0, 8, 1'b1);
      queue_small_groups(2);
      wait_idle();

      // core reset with a different row count in every slot
      for (int s = 0; s < SLOTS; s++)
        slot_write(s, s + 1, 1'b1);
      for (int s = 0; s < SLOTS; s++)
        slot_expect(s, "slot before a core reset");
      @(posedge vif.core_clk);
      #(0.5);
      core_reset(core_reset_minimum);
      wait_core_ready();
      wait_ring_ready();

      // slot_expect ignores the rows of an invalid slot, so the whole answer is compared here
      for (int s = 0; s < SLOTS; s++) begin
        core_command(CMD_SLOT_READ, s, 0, 64'h0, answer, error);
        if (error || answer !== 64'h0)
          fail($sformatf("SLOT_READ slot %0d after a core reset gives %h error %0d, expected 0", s, answer, error));
      end
      slot_write(0, 8, 1'b1);

      // core reset during a decode build, watched from the ring
      for (int j = 0; j < 4; j++)
        coef_read(0, j, kept[j]);
      issue_command(CMD_DECODE_BUILD, 3, 0, {29'h0, 3'd0, 32'h0000_0001});
      repeat (3)
        @(posedge vif.ring_clk);
      @(posedge vif.core_clk);
      #(0.5);
      fork
        core_reset(60.0 * core_period);
        begin
          repeat (4)
            @(posedge vif.ring_clk);
          ring_read(REG_STATUS, value);
          if (value[ST_CORE_IN_RESET] !== 1'b1 || value[ST_RESET_SEEN] !== 1'b1 || value[ST_CMD_PENDING] !== 1'b0
              || value[ST_CMD_ABORTED] !== 1'b1 || value[ST_ANS_VALID] !== 1'b0)
            fail($sformatf("STATUS %h in a core reset that aborted a command", value));
          ring_write(REG_COMMAND, command_word(CMD_GEOMETRY_READ, 0, 0), RING_ERROR);
        end
      join
      released = $realtime;
      forever begin
        ring_read(REG_STATUS, value);
        if (value[ST_CORE_IN_RESET] === 1'b0)
          break;
        if (frame_sample_time > released + 3.0 * core_period + 3.0 * ring_period)
          fail($sformatf("CORE_IN_RESET still set %0.1f ns after the core reset ended", frame_sample_time - released));
      end
      if (value[ST_RESET_SEEN] !== 1'b1 || value[ST_CMD_ABORTED] !== 1'b1)
        fail($sformatf("STATUS %h after the core left reset", value));
      answer_expect("answer registers after a build aborted by a core reset");
      ring_write(REG_STATUS, 16'h0022);
      ring_read(REG_STATUS, value);
      if (value[ST_RESET_SEEN] !== 1'b0 || value[ST_CMD_ABORTED] !== 1'b0)
        fail($sformatf("STATUS %h after clearing the flags", value));
      for (int s = 0; s < SLOTS; s++)
        slot_expect(s, "slot after a reset in a build");
      for (int j = 0; j < 4; j++) begin
        coef_read(0, j, answer);
        if (answer !== kept[j])
          fail($sformatf("coefficient word %0d changed by a core reset: %h, was %h", j, answer, kept[j]));
      end
      engine_expect("counters after a reset in a build");

      // ring reset alone with a build pending and groups in flight, and a frame at the first edge it allows
      slot_write(0, 8, 1'b1);
      queue_small_groups(4);
      while (beats_taken < 4)
        @(posedge vif.core_clk);
      issue_command(CMD_DECODE_BUILD, 3, 0, {29'h0, 3'd0, 32'h0000_0001});
      repeat (2)
        @(posedge vif.ring_clk);
      #(0.5);
      ring_reset(ring_reset_minimum);
      repeat (2)
        @(posedge vif.ring_clk);
      ring_write(REG_SCRATCH, 16'h4d2c);
      ring_expect(REG_SCRATCH, 16'h4d2c, "first frame after a ring reset");
      ring_read(REG_STATUS, value);
      if (value[ST_CMD_PENDING] !== 1'b0 || value[ST_ANS_VALID] !== 1'b0 || value[ST_CORE_IN_RESET] !== 1'b0)
        fail($sformatf("STATUS %h after a ring reset", value));
      ring_expect(REG_TAG, 16'h0000, "TAG after a ring reset");
      wait_idle();
      repeat (4500)
        @(posedge vif.core_clk);
      ring_read(REG_STATUS, value);
      if (value[ST_ANS_VALID] !== 1'b0 || value[ST_CMD_PENDING] !== 1'b0)
        fail($sformatf("STATUS %h: the answer of a command from before the ring reset arrived", value));
      answer_expect("answer registers after a ring reset with a build pending");
      core_command(CMD_SLOT_READ, 3, 0, 64'h0, answer, error);
      note($sformatf("slot 3 after the build that the ring reset orphaned: %h", answer[4:0]));
      if (answer[4] === 1'b1 && answer[3:0] !== 4'd1)
        fail($sformatf("slot 3 after the orphaned build: %h", answer[4:0]));
      decode_build(3, 0, 32'h0000_0001, 1'b0, cycles);
      ring_expect(REG_TAG, 16'h0002, "TAG after the ring reset");
      engine_expect("counters after the ring reset");

      // both resets together at their minimum length, in traffic and with a build pending
      taken_before = beats_taken;
      queue_small_groups(3);
      while (beats_taken < taken_before + 8)
        @(posedge vif.core_clk);
      issue_command(CMD_DECODE_BUILD, 4, 0, {29'h0, 3'd0, 32'h0000_0002});
      @(posedge vif.core_clk);
      #(0.5);
      reset_both(core_reset_minimum, ring_reset_minimum);
      @(posedge vif.ring_clk);
      begin
        logic [1:0] status;
        ring_frame(1'b1, REG_COMMAND, command_word(CMD_GEOMETRY_READ, 0, 0), value, status);
        if (status === RING_ACCEPTED) begin
          tag_model = (tag_model + 1) % 16;
          wait_answer(value);
          note("a command was accepted right after both resets");
        end else if (status !== RING_ERROR && status !== RING_BUSY)
          fail($sformatf("COMMAND right after both resets: status %0d", status));
      end
      wait_core_ready();
      wait_ring_ready();
      slot_expect(4, "slot after both resets");
      geometry_expect("geometry after both resets");

      // both asserted together, the ring released first: core commands are refused while the core is held
      @(posedge vif.core_clk);
      #(0.5);
      fork
        core_reset(60.0 * core_period);
        begin
          ring_reset(ring_reset_minimum);
          repeat (3)
            @(posedge vif.ring_clk);
          ring_read(REG_STATUS, value);
          if (value[ST_CORE_IN_RESET] !== 1'b1)
            fail($sformatf("STATUS %h after a ring reset inside a core reset", value));
          ring_write(REG_COMMAND, command_word(CMD_GEOMETRY_READ, 0, 0), RING_ERROR);
          ring_expect(REG_TAG, 16'h0000, "TAG after a refused command");
          answer_expect("answer registers after a ring reset inside a core reset");
        end
      join
      wait_core_ready();
      wait_ring_ready();
      slot_write(0, 8, 1'b1);
      queue_small_groups(2);
      wait_idle();
      engine_expect("counters after both resets");
    endtask

    // a reset of either domain in each cycle of a command's crossing
    task run_reset_phase();
      logic [15:0] value;
      logic [1:0] status;
      logic [63:0] answer;
      logic [63:0] word;
      int answered;
      int aborted;
      int aborted_after_data;
      int refused;
      bit error;
      logic [63:0] kept_word;
      logic [63:0] sent_word;
      logic [63:0] later_word;
      logic [31:0] mask;
      int cycles;
      int placements [11];
      int first_answered;
      int last_aborted;
      int outcome;
      strict_release = 1'b1;
      start_run(1'b0);
      load_encode_slot(0, 24, 8, 32);
      answered = 0;
      aborted = 0;
      aborted_after_data = 0;
      refused = 0;

      // core reset, swept from three cycles before the command word to well after its answer
      for (int delta = 0; delta < 36; delta++) begin
        int strip;
        logic [63:0] old_word;
        logic [63:0] new_word;
        realtime sample;
        strip = delta % 32;
        old_word = coef_model[strip];
        new_word = old_word ^ rng.next();
        write_arguments(new_word);
        @(posedge vif.ring_clk);
        sample = $realtime + 3.0 * ring_period;
        fork
          ring_frame(1'b1, REG_COMMAND, command_word(CMD_COEF_WRITE, 0, strip), value, status);
          begin
            while ($realtime < sample - 3.0 * core_period)
              @(posedge vif.core_clk);
            repeat (delta)
              @(posedge vif.core_clk);
            #(0.5);
            core_reset(core_reset_minimum);
          end
        join
        wait_core_ready();
        forever begin
          ring_read(REG_STATUS, value);
          if (value[ST_CORE_IN_RESET] === 1'b0 && value[ST_CMD_PENDING] === 1'b0)
            break;
        end
        if (status === RING_ACCEPTED) begin
          tag_model = (tag_model + 1) % 16;
          if (value[ST_ANS_VALID] === value[ST_CMD_ABORTED])
            fail($sformatf("reset %0d cycles into a command: STATUS %h, neither or both of answered and aborted",
                           delta - 3, value));
          if (value[ST_ANS_VALID] === 1'b1) begin
            answered++;
            answer_model = 64'h0;
            answer_tag_model = tag_model;
            answer_expect("answer before the reset");
          end else begin
            aborted++;
            if (answer_model !== 64'h0)
              aborted_after_data++;
            answer_expect($sformatf("answer registers after a core reset %0d cycles into a command", delta - 3));
          end
        end else if (status === RING_ERROR)
          refused++;
        else
          fail($sformatf("COMMAND with a core reset %0d cycles on: status %0d", delta - 3, status));
        ring_write(REG_STATUS, 16'h0022);
        coef_read(0, strip, word);
        if (word !== old_word && word !== new_word)
          fail($sformatf("core reset %0d cycles into a coefficient write left %h, neither %h nor %h", delta - 3, word,
                         old_word, new_word));
        coef_model[strip] = word;
      end
      note($sformatf("core reset sweep: %0d answered, %0d aborted (%0d after a read), %0d refused", answered, aborted,
                     aborted_after_data, refused));
      if (aborted == 0 || answered == 0)
        fail("the core reset sweep did not reach both outcomes");

      // the aborted write answers zero, so only an abort after a read with other data shows a wrong load
      if (aborted_after_data == 0)
        fail("no aborted command followed an answer with data other than its own");
      for (int j = 0; j < 32; j++) begin
        coef_read(0, j, word);
        if (word !== coef_model[j])
          fail($sformatf("encode slot word %0d is %h after the sweep, expected %h", j, word, coef_model[j]));
      end

      // ring reset, swept over the same span with a coefficient read pending, then a read of another word
      for (int delta = 0; delta < 40; delta++) begin
        int strip;
        int other;
        realtime sample;
        strip = delta % 32;
        other = (delta + 11) % 32;
        @(posedge vif.ring_clk);
        sample = $realtime + 3.0 * ring_period;
        fork
          ring_frame(1'b1, REG_COMMAND, command_word(CMD_COEF_READ, 0, strip), value, status, 8'h00, 1'b1);
          begin
            while ($realtime < sample - 3.0 * core_period)
              @(posedge vif.core_clk);
            repeat (delta)
              @(posedge vif.core_clk);
            #(0.5);
            ring_reset(ring_reset_minimum);
          end
        join
        while (ring_post < 3)
          @(posedge vif.ring_clk);
        answer_expect($sformatf("answer registers after a ring reset %0d cycles into a read", delta - 3));
        core_command(CMD_COEF_READ, 0, other, 64'h0, answer, error);
        if (answer !== coef_model[other])
          fail($sformatf("ring reset %0d cycles into a read: the next read of strip %0d gives %h, expected %h",
                         delta - 3, other, answer, coef_model[other]));
      end

      // ring reset in a decode build, then a coefficient write that the core can take only when the build ends
      kept_word = rng.next();
      sent_word = rng.next();
      later_word = ~sent_word;
      coef_write(1, 9, kept_word);
      mask = random_mask(8, 0, 24, 8);
      issue_command(CMD_DECODE_BUILD, 6, 0, {29'h0, 3'd0, mask});
      repeat (2)
        @(posedge vif.ring_clk);
      #(0.5);
      ring_reset(ring_reset_minimum);
      repeat (2)
        @(posedge vif.ring_clk);
      issue_command(CMD_COEF_WRITE, 1, 9, sent_word);
      write_arguments(later_word);
      ring_read(REG_STATUS, value);
      if (value[ST_CMD_PENDING] !== 1'b1)
        fail($sformatf("STATUS %h: the write was answered before its arguments changed, so it was not taken late",
                       value));
      wait_answer(value);
      if (value[ST_ANS_VALID] !== 1'b1 || value[ST_ANS_ERROR] !== 1'b0)
        fail($sformatf("STATUS %h after a coefficient write sent in a build that a ring reset orphaned", value));
      answer_model = 64'h0;
      answer_tag_model = tag_model;
      answer_known = 1'b1;
      answer_expect("answer of the write sent after the ring reset");
      coef_model[32 + 9] = sent_word;
      coef_read(1, 9, word);
      if (word !== sent_word)
        fail($sformatf("coefficient write taken late gives %h, sent %h, arguments later %h, before %h", word,
                       sent_word, later_word, kept_word));
      core_command(CMD_SLOT_READ, 6, 0, 64'h0, answer, error);
      if (answer[4] === 1'b1 && answer[3:0] !== 4'd8)
        fail($sformatf("slot 6 after the build that the ring reset orphaned: %h", answer[4:0]));

      // ring reset early, midway and late in a decode build, then a read that gets the build's tag
      load_encode_slot(0, 24, 8, 32);
      mask = random_mask(4, 4, 24, 8);
      decode_build(5, 0, mask, 1'b0, cycles);
      placements = '{40, cycles / 2, cycles - 24, cycles - 16, cycles - 8, cycles - 4, cycles, cycles + 4, cycles + 8,
                     cycles + 12, cycles + 16};
      foreach (placements[i])
        ring_reset_in_build(6, mask, 8, placements[i], cycles);
      for (int j = 0; j < STRIPS; j++) begin
        coef_read(5, j, answer);
        coef_read(6, j, word);
        if (word !== answer)
          fail($sformatf("word %0d of the build that a ring reset orphaned is %h, the same build gave %h", j, word,
                         answer));
      end

      // core reset at 1 ns steps around the crossing of a read's answer
      first_answered = -1;
      for (int offset = 0; offset <= 400 && first_answered < 0; offset += 10) begin
        core_reset_in_read(real'(offset), 3, 11, outcome);
        if (outcome == 1)
          first_answered = offset;
      end
      if (first_answered < 0)
        fail("no coefficient read was answered with a core reset up to 400 ns after its command");
      else begin
        answered = 0;
        aborted = 0;
        last_aborted = -1;
        for (int offset = first_answered < 60 ? 0 : first_answered - 60; offset <= first_answered + 30; offset++) begin
          core_reset_in_read(real'(offset), offset % 2 == 0 ? 3 : 11, offset % 2 == 0 ? 11 : 3, outcome);
          if (outcome == 1)
            answered++;
          if (outcome == 0) begin
            aborted++;
            last_aborted = offset;
          end
        end
        note($sformatf("core reset in a read's answer: %0d answered, %0d aborted, the last abort at %0d ns", answered,
                       aborted, last_aborted));
        if (answered == 0 || aborted == 0)
          fail("the core reset sweep over a read's answer did not reach both outcomes");
      end

      // ring reset at 2 ns steps in a coefficient write, the whole encode slot read back after each
      ring_reset_in_write();
    endtask

    // the ring reset falls reset_cycles after the edge that takes word 3 of the build's COMMAND frame
    task ring_reset_in_build(input int target, input logic [31:0] mask, input int rows, input int reset_cycles,
                             input int build_cycles);
      logic [15:0] value;
      logic [1:0] status;
      logic [63:0] answer;
      realtime command_edge;
      int strip;
      int refusals;
      strip = 5;

      // commands until the tag wraps, so that the build gets tag 1, the first tag after a ring reset
      while (tag_model != 0)
        geometry_write(geometry_d, geometry_m);
      ring_expect(REG_TAG, 16'h0000, "TAG before the build");
      issue_command(CMD_DECODE_BUILD, target, 0, {29'h0, 3'd0, mask});
      command_edge = command_time + ring_period;
      ring_expect(REG_TAG, 16'h0001, "TAG of the build");
      if ($realtime > command_edge + reset_cycles * core_period) begin
        fail($sformatf("bench: a ring reset %0d cycles into a build comes too early to place", reset_cycles));
        return;
      end
      #(command_edge + reset_cycles * core_period - $realtime);
      ring_reset(ring_reset_minimum);
      repeat (2)
        @(posedge vif.ring_clk);

      // nothing is pending after the ring reset, so the read must be accepted at once
      refusals = 0;
      forever begin
        ring_frame(1'b1, REG_COMMAND, command_word(CMD_COEF_READ, 0, strip), value, status);
        if (status === RING_ACCEPTED)
          break;
        if (status !== RING_BUSY || refusals == 100) begin
          fail($sformatf("read after a ring reset %0d cycles into a build: status %0d", reset_cycles, status));
          return;
        end
        refusals++;
      end
      if (refusals > 0)
        fail($sformatf("read after a ring reset %0d cycles into a build: busy %0d times with nothing pending",
                       reset_cycles, refusals));
      command_time = frame_sample_time;
      tag_model = 1;
      command_model = command_word(CMD_COEF_READ, 0, strip);
      ring_expect(REG_TAG, 16'h0001, "TAG of the read after the ring reset");
      wait_answer(value);
      if (value[ST_ANS_VALID] !== 1'b1 || value[ST_ANS_ERROR] !== 1'b0 || value[ST_CMD_ABORTED] !== 1'b0)
        fail($sformatf("STATUS %h after the read that followed a ring reset in a build", value));
      for (int w = 0; w < 4; w++) begin
        ring_read(REG_ANSWER0 + 8'(w), value);
        answer[16 * w +: 16] = value;
      end
      ring_expect(REG_ANSWER_TAG, 16'h0001, "ANSWER_TAG of the read after a ring reset in a build");
      if (answer !== coef_model[strip])
        fail($sformatf("read after a ring reset %0d cycles into a build gives %h, the word is %h", reset_cycles,
                       answer, coef_model[strip]));
      note($sformatf("ring reset %0d cycles into a build of %0d: the read with its tag answered %0.0f cycles after it",
                     reset_cycles, build_cycles, (answer_time - command_edge) / core_period));
      answer_model = answer;
      answer_tag_model = 1;
      answer_known = 1'b1;

      // the build's own answer never arrives
      while ($realtime < command_edge + (build_cycles + 200) * core_period)
        @(posedge vif.ring_clk);
      ring_read(REG_STATUS, value);
      if (value[ST_CMD_PENDING] !== 1'b0 || value[ST_ANS_VALID] !== 1'b1)
        fail($sformatf("STATUS %h after the build that a ring reset orphaned has ended", value));
      answer_expect($sformatf("answer registers after a ring reset %0d cycles into a build", reset_cycles));
      slot_valid_model[target] = 1'b1;
      slot_rows_model[target] = rows;
      slot_expect(target, "slot of a build that a ring reset orphaned");
    endtask

    // gives 1 when the read was answered and 0 when the core reset aborted it
    task core_reset_in_read(input real offset_ns, input int strip, input int other, output int outcome);
      logic [15:0] value;
      logic [15:0] half;
      logic [15:0] tag;
      logic [1:0] status;
      logic [63:0] earlier;
      logic [63:0] seen;
      int earlier_tag;
      int marks;
      realtime limit;
      outcome = -1;
      coef_read(0, other, earlier);
      earlier_tag = answer_tag_model;
      marks = ring_mark_count;
      fork
        ring_frame(1'b1, REG_COMMAND, command_word(CMD_COEF_READ, 0, strip), value, status);
        begin
          while (ring_mark_count == marks)
            @(posedge vif.ring_clk);
          #(ring_mark_time + ring_period + offset_ns - $realtime);
          core_reset(core_reset_minimum);
        end
      join
      if (status !== RING_ACCEPTED) begin
        fail($sformatf("read with a core reset %0d ns after its command: status %0d", int'(offset_ns), status));
        return;
      end
      tag_model = (tag_model + 1) % 16;
      wait_core_ready();
      limit = $realtime + 20.0 * ring_period;
      forever begin
        ring_read(REG_STATUS, value);
        if (value[ST_CORE_IN_RESET] === 1'b0 && value[ST_CMD_PENDING] === 1'b0)
          break;
        if ($realtime > limit) begin
          fail($sformatf("STATUS %h long after a core reset %0d ns into a read", value, int'(offset_ns)));
          break;
        end
      end
      for (int w = 0; w < 4; w++) begin
        ring_read(REG_ANSWER0 + 8'(w), half);
        seen[16 * w +: 16] = half;
      end
      ring_read(REG_ANSWER_TAG, tag);
      if (value[ST_ANS_VALID] === value[ST_CMD_ABORTED])
        fail($sformatf("core reset %0d ns into a read: STATUS %h, neither or both of answered and aborted",
                       int'(offset_ns), value));
      else if (value[ST_ANS_VALID] === 1'b1) begin
        outcome = 1;
        if (seen !== coef_model[strip] || tag !== 16'(tag_model) || value[ST_ANS_ERROR] !== 1'b0)
          fail($sformatf("core reset %0d ns into an answered read: answer %h tag %0d error %b, expected %h tag %0d",
                         int'(offset_ns), seen, tag, value[ST_ANS_ERROR], coef_model[strip], tag_model));
      end else begin
        outcome = 0;
        if (seen !== earlier || tag !== 16'(earlier_tag))
          fail($sformatf("core reset %0d ns into an aborted read: answer %h tag %0d, earlier it %h tag %0d",
                         int'(offset_ns), seen, tag, earlier, earlier_tag));
      end
      answer_model = seen;
      answer_tag_model = int'(tag);
      answer_known = 1'b1;
      ring_write(REG_STATUS, 16'h0022);
    endtask

    task ring_reset_in_write();
      logic [15:0] value;
      logic [1:0] status;
      logic [63:0] word;
      int written;
      int unchanged;
      written = 0;
      unchanged = 0;
      for (int step = 0; step < 20; step++) begin
        int strip;
        int marks;
        logic [63:0] old_word;
        logic [63:0] new_word;
        strip = 1 + (7 * step) % 31;
        old_word = coef_model[strip];
        new_word = old_word ^ (rng.next() | 64'h0101_0101_0101_0101);
        write_arguments(new_word);
        marks = ring_mark_count;
        fork
          ring_frame(1'b1, REG_COMMAND, command_word(CMD_COEF_WRITE, 0, strip), value, status, 8'h00, 1'b1);
          begin
            while (ring_mark_count == marks)
              @(posedge vif.ring_clk);
            #(ring_mark_time + ring_period + 2.0 * step - $realtime);
            ring_reset(ring_reset_minimum);
          end
        join
        while (ring_post < 3)
          @(posedge vif.ring_clk);
        ring_read(REG_STATUS, value);
        if (value[ST_CMD_PENDING] !== 1'b0 || value[ST_ANS_VALID] !== 1'b0)
          fail($sformatf("STATUS %h after a ring reset %0d ns into a coefficient write", value, 2 * step));
        for (int j = 0; j < STRIPS; j++) begin
          coef_read(0, j, word);
          if (j == strip) begin
            if (word === new_word)
              written++;
            else if (word === old_word)
              unchanged++;
            else
              fail($sformatf("ring reset %0d ns into a write of strip %0d left %h, neither %h nor %h", 2 * step, strip,
                             word, old_word, new_word));
          end else if (word !== coef_model[j])
            fail($sformatf("ring reset %0d ns into a write of strip %0d changed strip %0d to %h from %h", 2 * step,
                           strip, j, word, coef_model[j]));
          coef_model[j] = word;
        end
      end
      note($sformatf("ring reset in a coefficient write: %0d written, %0d unchanged", written, unchanged));
      if (written == 0 || unchanged == 0)
        fail("the ring reset sweep over a coefficient write did not reach both outcomes");
    endtask

    // vectors from the reference model
    logic [31:0] vector_params [16];
    logic [63:0] vector_encode_slot [STRIPS];
    logic [63:0] vector_decode_slot [STRIPS];
    logic [271:0] vector_in [512];
    logic [271:0] vector_out [512];

    task queue_vectors(input int in_beats, input int out_beats, input int k);
      int g;
      expected_beat_t beat;
      g = new_group(in_beats / 8, k, 1'b1);
      for (int i = 0; i < in_beats; i++)
        push_beat(vector_in[i][255:0], int'(vector_in[i][260:256]), int'(vector_in[i][263:261]),
                  int'(vector_in[i][265:264]), vector_in[i][268], 0, g);
      for (int i = 0; i < out_beats; i++) begin
        beat.data = vector_out[i][255:0];
        beat.row = int'(vector_out[i][258:256]);
        beat.offset = int'(vector_out[i][261:259]);
        beat.error = int'(vector_out[i][262]);
        beat.last = vector_out[i][268];
        beat.group = g;
        expected_queue.push_back(beat);
      end
    endtask

    task run_vectors(input string folder);
      int d;
      int m;
      int source;
      int target;
      int cycles;
      logic [63:0] word;
      for (int i = 0; i < 16; i++)
        vector_params[i] = 'x;
      $readmemh({folder, "/params.hex"}, vector_params);
      $readmemh({folder, "/encode_slot.hex"}, vector_encode_slot);
      $readmemh({folder, "/decode_slot.hex"}, vector_decode_slot);
      d = int'(vector_params[0]);
      m = int'(vector_params[1]);
      source = int'(vector_params[2]);
      target = int'(vector_params[3]);
      if ($isunknown(vector_params[9]) || d < 1 || m < 1 || m > 8 || d + m > 32) begin
        fail($sformatf("no usable vectors in %s", folder));
        return;
      end
      note($sformatf("vectors of %s: %0d + %0d, slot %0d to %0d, mask %h", folder, d, m, source, target,
                     vector_params[4]));

      // the model and the bench must agree on the encode slot
      for (int j = 0; j < STRIPS; j++)
        if (vector_encode_slot[j] !== encode_slot_word(d, m, j))
          fail($sformatf("%s: the model's encode word of strip %0d is %h, the bench's %h", folder, j,
                         vector_encode_slot[j], encode_slot_word(d, m, j)));

      geometry_write(d, m);
      for (int j = 0; j < d + m; j++)
        coef_write(source, j, vector_encode_slot[j]);
      slot_write(source, m, 1'b1);
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      $readmemh({folder, "/encode_in.hex"}, vector_in);
      $readmemh({folder, "/encode_out.hex"}, vector_out);
      queue_vectors(int'(vector_params[6]), int'(vector_params[7]), m);
      wait_idle();

      decode_build(target, source, vector_params[4], 1'b0, cycles);
      if (slot_rows_model[target] != int'(vector_params[5]))
        fail($sformatf("%s: decode rows %0d, the model gives %0d", folder, slot_rows_model[target], vector_params[5]));
      for (int j = 0; j < STRIPS; j++) begin
        coef_read(target, j, word);
        if (word !== vector_decode_slot[j])
          fail($sformatf("%s: decode word of strip %0d is %h, the model gives %h", folder, j, word,
                         vector_decode_slot[j]));
      end
      repeat (40)
        @(posedge vif.core_clk);
      schedule_restart();
      $readmemh({folder, "/rebuild_in.hex"}, vector_in);
      $readmemh({folder, "/rebuild_out.hex"}, vector_out);
      queue_vectors(int'(vector_params[8]), int'(vector_params[9]), int'(vector_params[5]));
      wait_idle();
    endtask

    task run_model();
      start_run(1'b0);
      run_vectors("tb/vectors/seed1");
      run_vectors("tb/vectors/seed2");
      print_latency();
      $display("FIGURE decode_build_cycles %0d", max_build_cycles);
      engine_expect("after the model's vectors");
    endtask

    task run();
      note($sformatf("test %s, core period %0.3f ns", test_name, core_period));
      start();
      case (test_name)
        "workload": run_workload();
        "encode": run_encode();
        "delta": run_delta();
        "rebuild": run_rebuild();
        "decode": run_decode();
        "collision": run_collision();
        "backpressure": run_backpressure();
        "ring": run_ring();
        "malformed": run_malformed();
        "reset": run_reset();
        "reset_phase": run_reset_phase();
        "model": run_model();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

  endclass

endpackage
