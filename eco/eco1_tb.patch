--- a/tb/tls_model_pkg.sv
+++ b/tb/tls_model_pkg.sv
@@ -197,6 +197,7 @@
     bit [127:0]  key_hash       [256];
     bit [127:0]  key_hash_sq    [256];
     bit          key_known      [256];
+    bit          key_installed  [256];
 
     bit          sess_valid     [256];
     bit [7:0]    sess_handle    [256];
@@ -222,12 +223,13 @@
 
     function new();
       for (int i = 0; i < 256; i++) begin
-        key_known[i]   = 1'b0;
-        sess_valid[i]  = 1'b0;
-        sess_offset[i] = 0;
-        sess_length[i] = 0;
-        flow_offset[i] = 0;
-        flow_length[i] = 0;
+        key_known[i]     = 1'b0;
+        key_installed[i] = 1'b0;
+        sess_valid[i]    = 1'b0;
+        sess_offset[i]   = 0;
+        sess_length[i]   = 0;
+        flow_offset[i]   = 0;
+        flow_length[i]   = 0;
       end
       for (int i = 0; i < 5; i++)
         error_count[i] = 0;
@@ -238,18 +240,22 @@
       error_count[which] = (error_count[which] + times > 65535) ? 65535 : error_count[which] + times;
     endfunction
 
+    // The banks keep their keys, but every handle must be installed again
     function void reset_core();
       for (int s = 0; s < 256; s++)
         sess_valid[s] = 1'b0;
+      for (int h = 0; h < 256; h++)
+        key_installed[h] = 1'b0;
       for (int i = 0; i < 5; i++)
         error_count[i] = 0;
     endfunction
 
     function void key_install(input bit [7:0] handle, input bit [127:0] key);
-      key_schedule[handle] = aes_expand(key);
-      key_hash[handle]     = aes_encrypt(key_schedule[handle], '0);
-      key_hash_sq[handle]  = gf128_mul(key_hash[handle], key_hash[handle]);
-      key_known[handle]    = 1'b1;
+      key_schedule[handle]  = aes_expand(key);
+      key_hash[handle]      = aes_encrypt(key_schedule[handle], '0);
+      key_hash_sq[handle]   = gf128_mul(key_hash[handle], key_hash[handle]);
+      key_known[handle]     = 1'b1;
+      key_installed[handle] = 1'b1;
     endfunction
 
     function void session_setup(input bit [7:0] session, input bit [7:0] handle, input bit [95:0] iv,
--- a/tb/tls_record_engine_tb.sv
+++ b/tb/tls_record_engine_tb.sv
@@ -226,6 +226,10 @@
   bit          desc_low_third  = 1'b0;
   bit          desc_ready_seen = 1'b0;
   realtime     desc_rise_time  = 0.0;
+  realtime     desc_fall_time  = 0.0;
+  int          refused_setups  = 0;
+  int          flag_checks     = 0;
+  int          late_installs   = 0;
 
   // ------------------------------------------------------------------------------
   // Reporting and random numbers
@@ -377,6 +381,8 @@
     cycle = cycle + 1;
     if (desc_ready && !desc_ready_seen)
       desc_rise_time = $realtime;
+    if (!desc_ready && desc_ready_seen)
+      desc_fall_time = $realtime;
     desc_ready_seen = desc_ready;
     if (cycle >= trace_from && cycle <= trace_to)
       $display("TRACE %0d desc %0b%0b %012h pay %0b%0b %016h keep %02h last %0b user %02h seg %0b%0b %016h keep %02h user %03h last %0b",
@@ -677,6 +683,7 @@
 
   localparam int SWEEP_HANDLE   = 77;
   localparam int STABLE_HANDLE  = 78;
+  localparam int BARE_HANDLE    = 79;
   localparam int SWEEP_SESSION  = 150;
   localparam int CHECK_SESSION  = 151;
   localparam int OLD_SESSION    = 152;
@@ -806,6 +813,11 @@
         fail($sformatf("%s ends with CMD_STATUS %03b, expected DONE", what, status[2:0]));
     endtask
 
+    task expect_error(input bit [31:0] status, input string what);
+      if (status[0] || !status[2])
+        fail($sformatf("%s ends with CMD_STATUS %03b, expected ERROR", what, status[2:0]));
+    endtask
+
     function bit handle_pending(input int handle);
       for (int s = 0; s < 256; s++)
         if (stim.pending_desc[s] > 0 && model.sess_handle[s] == 8'(handle))
@@ -843,9 +855,9 @@
       stim.block_handle[handle] = 1'b0;
     endtask
 
-    task session_setup(input int session, input int handle, input bit [95:0] iv,
-                       input bit [63:0] seq);
-      bit [31:0] status;
+    // The caller releases the session
+    task setup_command(input int session, input int handle, input bit [95:0] iv, input bit [63:0] seq,
+                       output bit [31:0] status);
       stim.block_session[session] = 1'b1;
       wait_accepted(session, -1, 1'b0);
       wait_cmd_idle(status);
@@ -855,8 +867,22 @@
       reg_write(REG_SEQ_LO, seq[31:0]);
       reg_write(REG_SEQ_HI, seq[63:32]);
       command(OP_SESSION_SETUP, session, handle, status);
-      expect_done(status, $sformatf("SESSION_SETUP of session %0d", session));
-      model.session_setup(8'(session), 8'(handle), iv, seq);
+    endtask
+
+    // A setup on a handle without its installed flag ends with ERROR and changes nothing
+    task session_setup(input int session, input int handle, input bit [95:0] iv,
+                       input bit [63:0] seq);
+      bit [31:0] status;
+      setup_command(session, handle, iv, seq, status);
+      if (model.key_installed[handle]) begin
+        expect_done(status, $sformatf("SESSION_SETUP of session %0d", session));
+        model.session_setup(8'(session), 8'(handle), iv, seq);
+      end
+      else begin
+        expect_error(status, $sformatf("SESSION_SETUP of session %0d on handle %0d without an installed key",
+                                       session, handle));
+        refused_setups++;
+      end
       stim.block_session[session] = 1'b0;
     endtask
 
@@ -1478,6 +1504,41 @@
       note("undefined opcodes end with ERROR and change nothing");
     endtask
 
+    // SESSION_SETUP on a handle that was never installed, of an invalid session and of a
+    // live one inside a record, then a KEY_INSTALL of the live session's handle inside the
+    // record, after which the handle takes new setups
+    task setup_without_key();
+      int handle;
+      wait_idle(400000);
+      session_random_setup(73, BARE_HANDLE);
+      session_read_check(73);
+      stim.emit(make_desc(73, 200, 50));
+      stim.emit(make_desc(73, 10, 50));
+
+      if (model.sess_offset[60] != 0)
+        stim.emit(make_desc(60, model.sess_length[60] + 22 - model.sess_offset[60], 100));
+      stim.emit(make_desc(60, 150, 300));
+      session_random_setup(60, BARE_HANDLE);
+      session_read_check(60);
+      stim.emit(make_desc(60, 100, 300));
+      wait_idle(400000);
+      check_counters("after setups on a handle without a key");
+      note($sformatf("SESSION_SETUP on handle %0d without a key refused for invalid session 73 and live session 60",
+                     BARE_HANDLE));
+
+      handle = int'(model.sess_handle[60]);
+      key_install(handle, random_block(ctrl_rng));
+      stim.emit(make_desc(60, model.sess_length[60] + 22 - model.sess_offset[60], 40));
+      session_random_setup(74, handle);
+      stim.emit(make_desc(74, 120, 60));
+      stim.emit(make_desc(60, 90, 40));
+      wait_idle(400000);
+      session_read_check(60);
+      session_read_check(74);
+      note($sformatf("KEY_INSTALL of handle %0d inside a record of live session 60, then a setup on it accepted",
+                     handle));
+    endtask
+
     task test_commands(input int rounds);
       int         handles [$];
       int         sessions [$];
@@ -1493,6 +1554,7 @@
       irq_checks();
       busy_checks();
       opcode_checks();
+      setup_without_key();
       setup_sessions(sessions, handles);
       stim.set_traffic(sessions);
       idle_sessions = '{70, 71, 72};
@@ -1521,8 +1583,12 @@
             note($sformatf("SESSION_SETUP of session %0d behind its own traffic", session));
           end
           3: begin
-            session_random_setup(random_pick(ctrl_rng, idle_sessions), random_pick(ctrl_rng, '{1, 2, 3, 4, 5}));
-            note("SESSION_SETUP of an idle session during traffic");
+            handle = random_pick(ctrl_rng, '{1, 2, 3, 4, 5, BARE_HANDLE});
+            session_random_setup(random_pick(ctrl_rng, idle_sessions), handle);
+            if (model.key_installed[handle])
+              note($sformatf("SESSION_SETUP of an idle session on handle %0d during traffic", handle));
+            else
+              note($sformatf("SESSION_SETUP of an idle session on handle %0d without a key during traffic", handle));
           end
           4: begin
             if (stim.session_ready(session))
@@ -1555,6 +1621,7 @@
       wait_idle(400000);
       foreach (sessions[k])
         session_read_check(sessions[k]);
+      note($sformatf("%0d setups on handles without a key refused", refused_setups));
     endtask
 
     // ------------------------------------------------------------------------------
@@ -1711,7 +1778,17 @@
       end
     endtask
 
+    // A core reset clears every installed flag, so both handles of the reset runs are
+    // installed again before a session is set up on them
+    task install_again();
+      if (!model.key_installed[STABLE_HANDLE])
+        key_install(STABLE_HANDLE, random_block(ctrl_rng));
+      if (!model.key_installed[SWEEP_HANDLE])
+        key_install(SWEEP_HANDLE, random_block(ctrl_rng));
+    endtask
+
     task restore_sessions(input int sessions [$]);
+      install_again();
       foreach (sessions[i])
         if (!model.sess_valid[sessions[i]])
           session_random_setup(sessions[i], i % 2 == 0 ? STABLE_HANDLE : SWEEP_HANDLE);
@@ -1775,9 +1852,10 @@
                        seen, prior.valid, prior.seq, prior.handle, prior.length, prior.offset));
     endtask
 
-    // One command with a reset that starts a given time after its CMD write begins
+    // One command with a reset that starts a given time after its CMD write begins. A
+    // setup names the handle given, the other commands the sweep handle.
     task reset_during_command(input bit core, input bit apb, input bit [3:0] op,
-                              input realtime delay, input int sessions [$]);
+                              input realtime delay, input int sessions [$], input int handle);
       bit [31:0]  status;
       bit [31:0]  rdata;
       bit         slverr;
@@ -1788,13 +1866,18 @@
       realtime    written;
       realtime    offset;
       session_t   prior;
+      bit         keyed;
+      bit         late;
       key = random_block(ctrl_rng);
       iv  = random_block(ctrl_rng);
+      if (op != OP_SESSION_SETUP)
+        handle = SWEEP_HANDLE;
       stim.block_handle[SWEEP_HANDLE]   = 1'b1;
       stim.block_session[SWEEP_SESSION] = 1'b1;
       wait_accepted(SWEEP_SESSION, SWEEP_HANDLE, 1'b0);
       wait_cmd_idle(status);
       prior = session_state(SWEEP_SESSION);
+      keyed = model.key_installed[handle];
       if (op == OP_KEY_INSTALL || op == OP_SESSION_READ)
         write_data(key);
       else begin
@@ -1808,13 +1891,14 @@
       apb_access(1'b0, REG_ID, 32'h0, rdata, slverr, aborted, 1'b1);
       apb_access(1'b0, REG_ID, 32'h0, rdata, slverr, aborted);
       apb_access(1'b0, REG_ID, 32'h0, rdata, slverr, aborted);
-      apb_access(1'b1, REG_CMD, {8'h0, 8'(SWEEP_HANDLE), 8'(SWEEP_SESSION), 4'h0, op}, rdata, slverr,
+      apb_access(1'b1, REG_CMD, {8'h0, 8'(handle), 8'(SWEEP_SESSION), 4'h0, op}, rdata, slverr,
                  aborted);
       written = $realtime;
       wait_reset_done();
       after_reset(core, apb);
       wait_cmd_idle(status);
       offset = core_fall_time - written;
+      late   = !slverr && !aborted && written > (apb ? apb_rise_time : core_rise_time);
       if (verbose)
         $display("SWEEP op %0d delay %0.3f ns: core reset %0.3f ns after the CMD write, pslverr %0b aborted %0b CMD_STATUS %03b",
                  op, delay / 1.0ns, offset / 1.0ns, slverr, aborted, status[2:0]);
@@ -1845,36 +1929,73 @@
           apb_cut_commands++;
       end
 
-      // What the command left behind. A cut install is probed without installing again.
+      // What the command left behind. After a core reset only an install written after
+      // it leaves the handle installed, and the banks are no longer visible otherwise.
       if (op == OP_KEY_INSTALL) begin
-        if (apb || aborted || (!slverr && status[2])) begin
+        if (core && !apb && late) begin
+          expect_done(status, "KEY_INSTALL written after a core reset");
+          model.key_install(8'(SWEEP_HANDLE), key);
+          late_installs++;
+        end
+        else if (core && apb)
+          key_probe_after_both(SWEEP_HANDLE, key, late);
+        else if (core) begin
+          if (!slverr && status[2:0] != 3'b010 && !status[2])
+            fail($sformatf("KEY_INSTALL cut by a reset ends with CMD_STATUS %03b", status[2:0]));
+          model.key_known[SWEEP_HANDLE] = 1'b0;
+        end
+        else begin
           key_probe(SWEEP_HANDLE, key, apb);
           model.key_known[SWEEP_HANDLE] = 1'b0;
         end
-        else if (!slverr && status[1])
-          model.key_install(8'(SWEEP_HANDLE), key);
-        else if (!slverr)
-          fail($sformatf("KEY_INSTALL cut by a reset ends with CMD_STATUS %03b", status[2:0]));
       end
       else if (op == OP_SESSION_SETUP) begin
-        if (!core && (apb || aborted || (!slverr && status[2])))
+        if (core && late)
+          expect_error(status, "SESSION_SETUP written after a core reset");
+        else if (!core && !keyed && late)
+          expect_error(status, $sformatf("SESSION_SETUP on handle %0d without a key behind an APB reset", handle));
+        else if (!core && keyed && (apb || aborted || (!slverr && status[2])))
           model.sess_valid[SWEEP_SESSION] = 1'b0;
-        else if (!core && !slverr && status[1])
-          model.session_setup(8'(SWEEP_SESSION), 8'(SWEEP_HANDLE), iv[95:0], 64'h10);
+        else if (!core && keyed && !slverr && status[1])
+          model.session_setup(8'(SWEEP_SESSION), 8'(handle), iv[95:0], 64'h10);
       end
       else
         read_result_check(prior, key, apb, core, !slverr && !aborted && status[2:0] == 3'b010);
       stim.block_handle[SWEEP_HANDLE]   = 1'b0;
       stim.block_session[SWEEP_SESSION] = 1'b0;
-      if (!model.key_known[SWEEP_HANDLE])
+
+      // After a core reset only the sweep session comes back, and the check session
+      // waits for the end of the sweep. An install cut by both resets has had its
+      // refused setup in the probe.
+      if (core && op != OP_SESSION_READ && !(apb && op == OP_KEY_INSTALL) && !model.key_installed[SWEEP_HANDLE])
+        refused_setup_check();
+      if (!model.key_installed[SWEEP_HANDLE] || !model.key_known[SWEEP_HANDLE])
         key_install(SWEEP_HANDLE, random_block(ctrl_rng));
       if (!model.sess_valid[SWEEP_SESSION])
         session_random_setup(SWEEP_SESSION, SWEEP_HANDLE);
       if (bg_enable)
         restore_sessions(sessions);
-      if (!model.sess_valid[CHECK_SESSION])
-        session_random_setup(CHECK_SESSION, STABLE_HANDLE);
-      check_traffic('{SWEEP_SESSION, CHECK_SESSION});
+      if (core)
+        check_traffic('{SWEEP_SESSION});
+      else begin
+        if (!model.sess_valid[CHECK_SESSION])
+          session_random_setup(CHECK_SESSION, STABLE_HANDLE);
+        check_traffic('{SWEEP_SESSION, CHECK_SESSION});
+      end
+    endtask
+
+    // A setup on the sweep handle after a core reset ends with ERROR and leaves the
+    // session invalid, so its next descriptor is dropped. The data registers are left
+    // as they are, because a refused setup reads none of them.
+    task refused_setup_check();
+      bit [31:0] status;
+      stim.block_session[SWEEP_SESSION] = 1'b1;
+      wait_accepted(SWEEP_SESSION, -1, 1'b0);
+      command(OP_SESSION_SETUP, SWEEP_SESSION, SWEEP_HANDLE, status);
+      stim.block_session[SWEEP_SESSION] = 1'b0;
+      expect_error(status, "SESSION_SETUP on the sweep handle after a core reset");
+      stim.emit(make_desc(SWEEP_SESSION, 40, 20));
+      flag_checks++;
     endtask
 
     // Core resets whose third clk edge falls from two cycles before to two cycles after
@@ -1930,6 +2051,66 @@
       note($sformatf("core resets with their third edge around the end of command %0d", op));
     endtask
 
+    // Core resets with their third clk edge in each cycle from two cycles before a
+    // SESSION_SETUP reaches the core to two cycles after its end, as desc_ready shows
+    // them on an idle engine. The first pass measures both without a reset. Whatever the
+    // setup did, the session is invalid afterwards and the handle has lost its flag.
+    task setup_cycle_resets(input int sessions [$]);
+      bit [31:0]  status;
+      bit [31:0]  rdata;
+      bit         slverr;
+      bit         aborted;
+      bit [127:0] iv;
+      realtime    reach;
+      realtime    written;
+      int         points;
+      points = 1;
+      wait_idle(400000);
+      for (int point = -1; point < points; point++) begin
+        clear_counters();
+        iv = random_block(ctrl_rng);
+        write_data({iv[95:0], 32'h0});
+        reg_write(REG_SEQ_LO, 32'h10);
+        reg_write(REG_SEQ_HI, 32'h0);
+        if (point >= 0)
+          post_reset(1'b1, 1'b0, reach + (point - 4.5) * period_ns * 1ns, 40ns, 0.0, 1'b1);
+        apb_access(1'b0, REG_ID, 32'h0, rdata, slverr, aborted, 1'b1);
+        apb_access(1'b1, REG_CMD, {8'h0, 8'(SWEEP_HANDLE), 8'(SWEEP_SESSION), 4'h0, OP_SESSION_SETUP}, rdata,
+                   slverr, aborted);
+        written = $realtime;
+        if (point < 0) begin
+          wait_cmd_idle(status);
+          expect_done(status, "SESSION_SETUP before the resets in its cycles");
+          model.session_setup(8'(SWEEP_SESSION), 8'(SWEEP_HANDLE), iv[95:0], 64'h10);
+          if (desc_fall_time <= written || desc_rise_time <= desc_fall_time)
+            fail("bench: desc_ready did not show the SESSION_SETUP in the core");
+          reach  = desc_fall_time - apb_mark_time - period_ns * 1ns;
+          points = int'((desc_rise_time - desc_fall_time) / (period_ns * 1ns)) + 5;
+          note($sformatf("SESSION_SETUP in the core for %0d cycles, %0.3f ns after its CMD write",
+                         points - 5, (desc_fall_time - written) / 1.0ns - period_ns));
+          continue;
+        end
+        wait_reset_done();
+        after_reset(1'b1, 1'b0);
+        wait_cmd_idle(status);
+        if (desc_low_third && !status[2])
+          fail($sformatf("SESSION_SETUP still running at the third edge of a core reset ends with CMD_STATUS %03b, expected ERROR",
+                         status[2:0]));
+        if (!slverr && written > core_rise_time)
+          expect_error(status, "SESSION_SETUP written after a core reset");
+        if (verbose)
+          $display("CYCLE point %0d: desc_ready low at the third edge %0b, pslverr %0b, CMD_STATUS %03b", point,
+                   desc_low_third, slverr, status[2:0]);
+        refused_setup_check();
+        key_install(SWEEP_HANDLE, random_block(ctrl_rng));
+        session_random_setup(SWEEP_SESSION, SWEEP_HANDLE);
+        check_traffic('{SWEEP_SESSION});
+      end
+      restore_sessions(sessions);
+      note($sformatf("core resets in each of %0d cycles around a SESSION_SETUP, each followed by a refused setup",
+                     points));
+    endtask
+
     // One record of SWEEP_SESSION on a handle, set up again, counting wrong east beats
     task probe_record(input int handle, output int errors);
       int length;
@@ -1988,7 +2169,34 @@
       model.key_known[handle] = 1'b0;
     endtask
 
-    task measure_command(input bit [3:0] op, output realtime duration);
+    // With both resets, an install cut off from its issuer may still have run after the
+    // core reset, and one written after them installs the zero key, because DATA0 to
+    // DATA3 have cleared. A refused setup shows the flag clear, and an accepted one must
+    // find a whole pair in the handle.
+    task key_probe_after_both(input int handle, input bit [127:0] key, input bit late);
+      bit [31:0]  status;
+      bit [127:0] iv;
+      iv = random_block(ctrl_rng);
+      setup_command(SWEEP_SESSION, handle, iv[95:0], 64'h0, status);
+      stim.block_session[SWEEP_SESSION] = 1'b0;
+      model.key_known[handle] = 1'b0;
+      if (status[2:0] == 3'b010) begin
+        model.key_installed[handle] = 1'b1;
+        model.session_setup(8'(SWEEP_SESSION), 8'(handle), iv[95:0], 64'h0);
+        key_probe(handle, key, 1'b1);
+        model.key_known[handle] = 1'b0;
+        late_installs++;
+      end
+      else if (late)
+        expect_done(status, "SESSION_SETUP on the handle of an install written after both resets");
+      else begin
+        expect_error(status, "SESSION_SETUP on the handle of an install cut by both resets");
+        stim.emit(make_desc(SWEEP_SESSION, 40, 20));
+        flag_checks++;
+      end
+    endtask
+
+    task measure_command(input bit [3:0] op, input int handle, output realtime duration);
       bit [31:0] status;
       bit [31:0] rdata;
       bit        slverr;
@@ -1996,22 +2204,22 @@
       realtime   start;
       wait_cmd_idle(status);
       write_data(random_block(ctrl_rng));
-      apb_access(1'b1, REG_CMD, {8'h0, 8'(SWEEP_HANDLE), 8'(SWEEP_SESSION), 4'h0, op}, rdata, slverr,
+      apb_access(1'b1, REG_CMD, {8'h0, 8'(handle), 8'(SWEEP_SESSION), 4'h0, op}, rdata, slverr,
                  aborted);
       start = $realtime - 20ns;
       wait_cmd_idle(status);
       duration = $realtime - start;
       if (op != OP_SESSION_READ)
         model.key_known[SWEEP_HANDLE] = 1'b0;
-      if (op == OP_SESSION_SETUP)
+      if (op == OP_SESSION_SETUP && model.key_installed[handle])
         model.sess_valid[SWEEP_SESSION] = 1'b0;
     endtask
 
     task sweep(input bit core, input bit apb, input bit [3:0] op, input bit traffic,
-               input realtime step, input int sessions [$]);
+               input realtime step, input int sessions [$], input int handle = SWEEP_HANDLE);
       realtime duration;
       int      points;
-      measure_command(op, duration);
+      measure_command(op, handle, duration);
       if (!model.key_known[SWEEP_HANDLE])
         key_install(SWEEP_HANDLE, random_block(ctrl_rng));
       if (!model.sess_valid[SWEEP_SESSION])
@@ -2022,14 +2230,24 @@
       stim.gen_segment_max = 200;
       bg_enable            = traffic;
       reset_accepts        = 0;
+      flag_checks          = 0;
+      late_installs        = 0;
       for (int k = 0; k < points; k++)
-        reset_during_command(core, apb, op, k * step, sessions);
+        reset_during_command(core, apb, op, k * step, sessions, handle);
       if (core && !apb)
         note($sformatf("command %0d accepted while rst_n was low at %0d points, each checked for ERROR", op,
                        reset_accepts));
-      if (op == OP_KEY_INSTALL && core && probe_new + probe_old == 0)
-        fail("no KEY_INSTALL was cut by the core reset, so no handle was probed");
-      if (op == OP_KEY_INSTALL)
+      if (core && op != OP_SESSION_READ && flag_checks == 0)
+        fail($sformatf("no setup after a core reset in the sweep over command %0d was checked for ERROR", op));
+      if (core && op == OP_SESSION_SETUP)
+        note($sformatf("setup on the sweep handle refused after %0d of %0d core resets over command %0d",
+                       flag_checks, points, op));
+      if (core && op == OP_KEY_INSTALL)
+        note($sformatf("setup on the sweep handle refused after %0d of %0d core resets over command %0d, accepted after %0d installs that ran after the reset",
+                       flag_checks, points, op, late_installs));
+      if (op == OP_KEY_INSTALL && apb && !core && probe_new + probe_old == 0)
+        fail("no KEY_INSTALL was cut by the APB reset, so no handle was probed");
+      if (op == OP_KEY_INSTALL && apb)
         note($sformatf("handle used again without a new install after %0d cut installs: %0d held the new key and H, %0d the old pair",
                        probe_new + probe_old, probe_new, probe_old));
       bg_enable            = 1'b0;
@@ -2136,10 +2354,20 @@
       if (model.error_count[ERR_SESSION] != sessions.size() + 1)
         fail("model counts the wrong number of dropped descriptors after the core reset");
       check_counters("DR-7 old sessions dropped after the core reset");
+
+      // Setups on the handles installed before the reset are refused
+      foreach (sessions[i])
+        session_random_setup(sessions[i], i % 2 == 0 ? STABLE_HANDLE : SWEEP_HANDLE);
+      foreach (sessions[i])
+        stim.emit(make_desc(sessions[i], random_range(ctrl_rng, 30, 400), random_range(ctrl_rng, 1, 100)));
+      wait_idle(400000);
+      session_read_check(sessions[0]);
+      check_counters("DR-7 setups refused on the handles installed before the core reset");
+
       restore_sessions(sessions);
       check_traffic(sessions);
       reg_read(REG_STATUS, value);
-      note("DR-7 sessions set up again after the core reset carry correct records");
+      note("DR-7 sessions set up again after the keys were installed again carry correct records");
     endtask
 
     task core_ready_checks();
@@ -2323,11 +2551,15 @@
         reset_at_transfer(core, apb, 3, sessions);
       sweep(core, apb, OP_KEY_INSTALL, 1'b0, 0.917ns, sessions);
       sweep(core, apb, OP_SESSION_SETUP, 1'b1, 3.917ns, sessions);
-      sweep(core, apb, OP_SESSION_READ, 1'b0, 0.917ns, sessions);
+      if (core && !apb)
+        setup_cycle_resets(sessions);
+      if (apb && !core)
+        sweep(core, apb, OP_SESSION_SETUP, 1'b0, 7.917ns, sessions, BARE_HANDLE);
+      sweep(core, apb, OP_SESSION_READ, 1'b0, 1.833ns, sessions);
       if (apb)
         note($sformatf("%0d commands cut off by an APB reset, each ending with CMD_STATUS 000", apb_cut_commands));
       note($sformatf("%0d SESSION_READ results read back after a reset", result_reads));
-      counter_resets(core, apb, 0.917ns);
+      counter_resets(core, apb, 1.833ns);
       random_resets(core, apb, 6, sessions);
       check_counters("after the resets");
     endtask
