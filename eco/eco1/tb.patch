--- a/tb/lzd_tb.sv
+++ b/tb/lzd_tb.sv
@@ -818,6 +818,98 @@
         send_errors_of_case(name, 2);
       end
       check_counters("model's error cases");
+
+      clear_meets_error();
+      check_counters("CLEAR against a new error");
+    endtask
+
+    // The lone control byte 0x03 fails in the chunk parser a fixed number of cycles after its beat is taken, and
+    // a CLEAR takes effect a fixed number of cycles after its write. Moving the packet one cycle at a time
+    // against the write therefore walks the error across the CLEAR's own cycle, where the error must be kept.
+    // The ports do not show which step that is, but the outcome of every step must be the same with and without
+    // an older error in ERROR, and only a wrong record condition makes the two differ.
+    localparam int MEET_LEAD = 16;
+    localparam int MEET_STEPS = 16;
+
+    task automatic clear_meets_error();
+      logic [31:0] outcome[2][MEET_STEPS];
+      longint input_at[2][MEET_STEPS];
+      longint write_at[2][MEET_STEPS];
+      logic [31:0] new_error;
+      logic [31:0] older_error;
+      lzd_stream_builder builder;
+      lzd_packet older;
+      lzd_packet newer;
+      lzd_access_result result;
+      longint start;
+      longint start_edge;
+      int first_new;
+      int last_zero;
+      new_error = 32'h8000_0F00 | 32'(ERR_CONTROL);
+      older_error = 32'h8000_0F00 | 32'(ERR_RESET_ORDER);
+      for (int held = 0; held < 2; held++) begin
+        note(held != 0 ? "CLEAR against a new error, with an older error held" : "CLEAR against a new error, with ERROR.VALID at 0");
+        for (int step = 0; step < MEET_STEPS; step++) begin
+          write_register(REG_ERROR, 32'h8000_0000);
+          if (held != 0) begin
+            older = error_stream(rng, 4);
+            send(older);
+            drain(older.name);
+            expect_register(REG_ERROR, older_error, "the older error before the CLEAR");
+          end else begin
+            expect_register(REG_ERROR, 32'h0, "ERROR before the CLEAR");
+          end
+          builder = new(rng, $sformatf("lone_control_03_%0d_%0d", held, step));
+          builder.expect_error(ERR_CONTROL, SOURCE_PARSER, 0, 0);
+          builder.put(8'h03);
+          newer = builder.packet();
+
+          // launch both from the same phase of ctl_clk
+          wait_cycles(16);
+          ctl_tick();
+          tick();
+          start = cycle;
+          start_edge = u_control.edge_count;
+          probe_in_edge = -1;
+          fork
+            begin
+              wait_cycles(MEET_LEAD);
+              control_access(write_access(REG_CONTROL, 32'h3), result);
+            end
+            begin
+              wait_cycles(step);
+              send(newer);
+            end
+          join
+          drain(newer.name);
+          check_clear(start);
+          read_register(REG_ERROR, outcome[held][step]);
+          input_at[held][step] = probe_in_edge - start;
+          write_at[held][step] = result.w_edge - start_edge;
+          note($sformatf("packet %0d cycles after the CLEAR's write: ERROR reads %h, its last beat %s", step - MEET_LEAD,
+                         outcome[held][step], total_streams == base_streams ? "not counted" : "counted"));
+          if (outcome[held][step] != 0 && outcome[held][step] != new_error)
+            fail($sformatf("CLEAR against a new error at step %0d: ERROR reads %h, neither 0 nor %h", step, outcome[held][step], new_error));
+          if (input_at[held][step] != input_at[0][0] + step || write_at[held][step] != write_at[0][0])
+            fail($sformatf("CLEAR against a new error at step %0d: the beat came %0d cycles and the write %0d ctl_clk cycles after the start, not %0d and %0d",
+                           step, input_at[held][step], write_at[held][step], input_at[0][0] + step, write_at[0][0]));
+        end
+      end
+
+      // the error must pass the CLEAR once in the sweep, and older errors must not change a step's outcome
+      first_new = -1;
+      last_zero = -1;
+      for (int step = 0; step < MEET_STEPS; step++) begin
+        if (outcome[0][step] == new_error && first_new < 0) first_new = step;
+        if (outcome[0][step] == 0) last_zero = step;
+        if (outcome[1][step] != outcome[0][step])
+          fail($sformatf("CLEAR in the cycle of a new error, step %0d: ERROR reads %h with an older error held and %h with ERROR.VALID at 0",
+                         step, outcome[1][step], outcome[0][step]));
+      end
+      if (first_new < 0 || last_zero < 0 || last_zero > first_new)
+        fail($sformatf("CLEAR against a new error: the sweep does not cross the CLEAR's cycle once (last 0 at step %0d, first error at step %0d)",
+                       last_zero, first_new));
+      else note($sformatf("the new error meets the CLEAR at step %0d, packet %0d cycles after the write", first_new, first_new - MEET_LEAD));
     endtask
 
     // Four single-chunk streams take slots 0 to 3, so that a state reset puts the next chunk on lane 4 and the
@@ -922,6 +1014,8 @@
       longint mark;
       int taken;
       bit seen_lane;
+      logic [31:0] held_error;
+      lzd_stream_builder builder;
       power_on_reset();
 
       note("ID, and address bits 1:0 ignored");
@@ -950,18 +1044,22 @@
       send(plain_stream(rng, "counted_2", 2, 33));
       drain("counted");
       check_counters("after traffic");
+      read_register(REG_ERROR, held_error);
+      if (!held_error[31]) fail("ERROR.VALID is 0 after a stream with an error");
 
-      note("CONTROL strobes and CLEAR");
+      note("CONTROL strobes and CLEAR, with an error held in ERROR");
       write_register(REG_CONTROL, 32'h0, 4'b1110);
       expect_register(REG_CONTROL, 32'h1, "CONTROL after a write without byte 0");
       write_register(REG_CONTROL, 32'h3, 4'b0000);
       expect_register(REG_CONTROL, 32'h1, "CONTROL after a write without strobes");
       check_counters("after CLEAR without strobes");
+      expect_register(REG_ERROR, held_error, "ERROR after CLEAR without strobes");
       write_register(REG_CONTROL, 32'hFFFF_FFFF, 4'b0001);
       expect_register(REG_CONTROL, 32'h1, "CONTROL after CLEAR (CLEAR and unused bits read 0)");
       wait_cycles(16);
       rebase();
       check_counters("after CLEAR");
+      expect_register(REG_ERROR, 32'h0, "ERROR after CLEAR, cleared with the counters");
 
       note("CONTROL.ENABLE holds a new packet");
       write_register(REG_CONTROL, 32'h0, 4'b0001);
@@ -1041,15 +1139,29 @@
       for (int round = 0; round < 4; round++) begin
         u_sink.ready_percent = 60;
         send(lzma_stream(rng, $sformatf("cleared_%0d", round), 4, 2500, quick_profile()));
-        if (round == 2) send(error_stream(rng, 23));
+        if (round == 2) begin
+          packet = error_stream(rng, 23);
+          send(packet);
+        end
         wait_cycles(rng.between(100, 1500));
         at_edge = cycle;
         write_register(REG_CONTROL, 32'h3);
         drain("clear during traffic");
         u_sink.ready_percent = 100;
         check_clear(at_edge);
+
+        // An error found after the CLEAR stays in ERROR. One whose stream ended before the CLEAR was found
+        // before it too, so it must be gone.
+        read_register(REG_ERROR, value);
+        if (round != 2 && value != 0) fail($sformatf("CLEAR during traffic, round %0d: ERROR reads %h without an error", round, value));
+        if (round == 2 && value != 0 && (value[3:0] != packet.code || total_errors == base_errors))
+          fail($sformatf("CLEAR during traffic: ERROR reads %h, expected 0 or the error of the stream after the CLEAR", value));
+        write_register(REG_ERROR, 32'h8000_0000);
       end
 
+      note("CLEAR between a stream's error and its last output beat, the output held");
+      clear_before_last_beat();
+
       note("ERROR write-1-to-clear and strobes");
       packet = error_stream(rng, 17);
       send(packet);
@@ -1143,6 +1255,67 @@
       end
     endtask
 
+    // A stream fails in the header of its third chunk. The output is held until the whole stream is in, then the
+    // prefix is let out one beat at a time, so that the failed stream's last beat is held back. The drain reports the
+    // error with that beat, so ERROR is still empty then, and a CLEAR in between leaves the stream's error and its
+    // count to the cleared registers.
+    task automatic clear_before_last_beat();
+      lzd_stream_builder builder;
+      lzd_packet packet;
+      logic [31:0] value;
+      longint streams_mark;
+      longint out_mark;
+      longint at_edge;
+      int prefix;
+      write_register(REG_ERROR, 32'h8000_0000);
+      expect_register(REG_ERROR, 32'h0, "ERROR before the held stream");
+      builder = new(rng, "cleared_before_last_beat");
+      builder.lzma_run(2, CHUNK_BYTES, quick_profile());
+      builder.expect_error(ERR_CONTROL, SOURCE_PARSER, 2 * CHUNK_BYTES, 2 * CHUNK_BYTES);
+      builder.put(8'h40);
+      junk(builder, 40);
+      builder.end_stream();
+      packet = builder.packet();
+      prefix = 2 * CHUNK_BYTES;
+      u_sink.stall = 1;
+      streams_mark = total_streams;
+      out_mark = total_out;
+      send(packet);
+      while (u_source.pending() > 0) tick();
+      wait_cycles(200);
+
+      // let the prefix out, the last beats one at a time
+      u_sink.stall = 0;
+      while (total_out - out_mark < prefix - 16) tick();
+      u_sink.stall = 1;
+      while (total_out - out_mark < prefix) begin
+        u_sink.stall = 0;
+        tick();
+        u_sink.stall = 1;
+        wait_cycles(2);
+      end
+      wait_cycles(20);
+      read_register(REG_ERROR, value);
+      if (total_streams != streams_mark) fail("the failed stream's last beat was taken while the output is held");
+      note($sformatf("ERROR reads %h with the prefix out and the failed stream's last beat held", value));
+      if (value[31]) fail("ERROR holds the error of a stream whose last output beat is held back");
+
+      at_edge = cycle;
+      write_register(REG_CONTROL, 32'h3);
+      wait_cycles(16);
+      expect_register(REG_ERROR, 32'h0, "ERROR after a CLEAR before the failed stream's last beat");
+      expect_register(REG_ERRORS, 32'h0, "ERRORS after a CLEAR before the failed stream's last beat");
+      expect_register(REG_STREAMS, 32'h0, "STREAMS after a CLEAR before the failed stream's last beat");
+
+      u_sink.stall = 0;
+      drain(packet.name);
+      check_clear(at_edge);
+      expect_register(REG_ERRORS, 32'd1, "ERRORS after the failed stream's last beat");
+      expect_register(REG_STREAMS, 32'd1, "STREAMS after the failed stream's last beat");
+      check_error(packet);
+      note("ERRORS reads 1 and ERROR holds the stream's error after its last beat");
+    endtask
+
     // resets: each reset alone in mid-traffic, and an access in the first cycle after each
     task automatic test_resets();
       lzd_packet packet;
@@ -1359,7 +1532,7 @@
         for (int offset = 0; offset < 14; offset++) begin
           // counters and ERROR with something in them
           send(plain_stream(rng, "counted", 1, 40));
-          if (offset == 0 || variant == 2) send(error_stream(rng, 17));
+          if (offset == 0 || variant == 0 || variant == 2) send(error_stream(rng, 17));
           drain("before the write");
           wait_cycles(8);
           read_register(REG_ERROR, error_before);
@@ -1395,6 +1568,13 @@
               if (!zero && (!same || after)) fail($sformatf("%s at %0d: counters %0d %0d %0d %0d are neither cleared nor kept", names[variant],
                                                  offset, read_counts[0], read_counts[1], read_counts[2], read_counts[3]));
               if (zero) rebase();
+
+              // CLEAR clears ERROR with the counters, so the write is whole only when both agree
+              read_register(REG_ERROR, value);
+              if (!error_before[31]) fail($sformatf("%s at %0d: ERROR.VALID is 0 before the write", names[variant], offset));
+              if (zero && value != 0) fail($sformatf("%s at %0d: counters cleared but ERROR reads %h", names[variant], offset, value));
+              if (!zero && value != error_before)
+                fail($sformatf("%s at %0d: counters kept but ERROR reads %h, not %h", names[variant], offset, value, error_before));
               expect_register(REG_CONTROL, after ? 32'h0 : 32'h1, $sformatf("%s at %0d: CONTROL", names[variant], offset));
               expect_taken(!after, $sformatf("%s at %0d", names[variant], offset));
             end
