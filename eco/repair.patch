diff --git a/rtl/cgra_cluster.sv b/rtl/cgra_cluster.sv
index feac7a5..b2a5f08 100644
--- a/rtl/cgra_cluster.sv
+++ b/rtl/cgra_cluster.sv
@@ -141,7 +141,6 @@ module cgra_cluster import cgra_pkg::*; (
   stream_ingress u_ingress_0 (
     .clk(group_clk[0]),
     .rst_n(core_rst_n_registered),
-    .port_rst_n(core_rst_n),
     .s_axis_tdata(s0_axis_tdata),
     .s_axis_tvalid(s0_axis_tvalid),
     .s_axis_tready(s0_axis_tready),
@@ -158,7 +157,6 @@ module cgra_cluster import cgra_pkg::*; (
   stream_ingress u_ingress_1 (
     .clk(group_clk[0]),
     .rst_n(core_rst_n_registered),
-    .port_rst_n(core_rst_n),
     .s_axis_tdata(s1_axis_tdata),
     .s_axis_tvalid(s1_axis_tvalid),
     .s_axis_tready(s1_axis_tready),
@@ -175,7 +173,6 @@ module cgra_cluster import cgra_pkg::*; (
   stream_egress u_egress_0 (
     .clk(group_clk[0]),
     .rst_n(core_rst_n_registered),
-    .port_rst_n(core_rst_n),
     .clear(clear),
     .enable(stream_enable[2]),
     .token_data(egress_token_data[0]),
@@ -191,7 +188,6 @@ module cgra_cluster import cgra_pkg::*; (
   stream_egress u_egress_1 (
     .clk(group_clk[0]),
     .rst_n(core_rst_n_registered),
-    .port_rst_n(core_rst_n),
     .clear(clear),
     .enable(stream_enable[3]),
     .token_data(egress_token_data[1]),
diff --git a/rtl/ring_controller.sv b/rtl/ring_controller.sv
index 20c5d88..bf44b71 100644
--- a/rtl/ring_controller.sv
+++ b/rtl/ring_controller.sv
@@ -53,6 +53,7 @@ module ring_controller import cgra_pkg::*; (
   ring_core u_ring_core (
     .clk(clk),
     .rst_n(rst_n),
+    .ring_view_reset_n(core_reset_ring_n),
     .request(request),
     .request_node(request_node),
     .request_operation(request_operation),
diff --git a/rtl/ring_core.sv b/rtl/ring_core.sv
index 8d70c5a..da50ce4 100644
--- a/rtl/ring_core.sv
+++ b/rtl/ring_core.sv
@@ -1,6 +1,7 @@
 module ring_core import cgra_pkg::*; (
   input  logic clk,
   input  logic rst_n,
+  input  logic ring_view_reset_n,
   input  logic request,
   input  logic [RING_WIDTH-1:0] request_node,
   input  logic [1:0] request_operation,
@@ -34,7 +35,8 @@ module ring_core import cgra_pkg::*; (
     CORE_CLEAR,
     CORE_SEND,
     CORE_WAIT,
-    CORE_REPLY
+    CORE_REPLY,
+    CORE_RESUME
   } core_state_t;
 
   core_state_t state;
@@ -44,13 +46,17 @@ module ring_core import cgra_pkg::*; (
   logic request_sync;
   logic request_previous;
   logic request_rise;
+  logic ring_view_reset_sync_n;
+  logic ring_view_reset_seen;
 
   logic [RING_WIDTH-1:0] node;
   logic [1:0] operation;
   logic [RING_WIDTH-1:0] address;
   logic [RING_WIDTH-1:0] data;
 
-  logic [1:0] idle_history;
+  logic [1:0] tile_idle_history;
+  logic [1:0] stream_idle_history;
+  logic tiles_idle;
   logic array_idle;
   logic half_word_held;
   logic writable;
@@ -92,6 +98,24 @@ module ring_core import cgra_pkg::*; (
 
   assign request_rise = request_sync && !request_previous;
 
+  // ring side's view of the core reset
+  synchronizer #(
+    .WIDTH(1)
+  ) u_ring_view_sync (
+    .clk(clk),
+    .rst_n(1'b1),
+    .d(ring_view_reset_n),
+    .q(ring_view_reset_sync_n)
+  );
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ring_view_reset_seen <= 1'b0;
+    end else if (!ring_view_reset_sync_n) begin
+      ring_view_reset_seen <= 1'b1;
+    end
+  end
+
   // A request rises only while the core side is idle, because the ring side waits for active to fall first.
   always_ff @(posedge clk) begin
     if (request_rise) begin
@@ -105,17 +129,20 @@ module ring_core import cgra_pkg::*; (
   // array idle
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      idle_history <= '0;
+      tile_idle_history <= '0;
+      stream_idle_history <= '0;
     end else begin
-      idle_history <= {idle_history[0], &tile_idle && &splitter_idle && &packer_idle};
+      tile_idle_history <= {tile_idle_history[0], &tile_idle};
+      stream_idle_history <= {stream_idle_history[0], &splitter_idle && &packer_idle};
     end
   end
 
-  assign array_idle = &idle_history && !clear;
+  assign tiles_idle = &tile_idle_history;
+  assign array_idle = tiles_idle && &stream_idle_history && !clear;
   assign writable = !run && array_idle;
 
-  // a splitter keeps a high half, or a packer a low half
-  assign half_word_held = !(&splitter_idle && &packer_idle);
+  // a splitter keeps a word or a high half, or a packer a low half, once no token is left in the tiles
+  assign half_word_held = tiles_idle && !(&splitter_idle && &packer_idle);
 
   // decision
   assign is_read = operation == OP_READ;
@@ -185,8 +212,8 @@ module ring_core import cgra_pkg::*; (
   // access sequence
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state <= CORE_IDLE;
-      core_active <= 1'b0;
+      state <= CORE_RESUME;
+      core_active <= 1'b1;
       acknowledge <= 1'b0;
       reply_refused <= 1'b0;
       reply_data <= '0;
@@ -251,6 +278,15 @@ module ring_core import cgra_pkg::*; (
           end
         end
 
+        // A request may have been taken before the ring side saw the reset, so active stays high and no request
+        // is taken until the ring side's view of the reset has gone low and high again.
+        CORE_RESUME: begin
+          if (ring_view_reset_seen && ring_view_reset_sync_n && !request_sync) begin
+            state <= CORE_IDLE;
+            core_active <= 1'b0;
+          end
+        end
+
         // idle
         default: begin
           if (request_rise) begin
diff --git a/rtl/stream_egress.sv b/rtl/stream_egress.sv
index 5353415..df740c4 100644
--- a/rtl/stream_egress.sv
+++ b/rtl/stream_egress.sv
@@ -1,7 +1,6 @@
 module stream_egress import cgra_pkg::*; (
   input  logic clk,
   input  logic rst_n,
-  input  logic port_rst_n,
   input  logic clear,
   input  logic enable,
   input  logic [DATA_WIDTH-1:0] token_data,
@@ -45,7 +44,6 @@ module stream_egress import cgra_pkg::*; (
     .level(level)
   );
 
-  // port_rst_n asserts without waiting for a clock edge, like the ingress port's ready
-  assign m_axis_tvalid = !empty && port_rst_n;
+  assign m_axis_tvalid = !empty && rst_n;
 
 endmodule
diff --git a/rtl/stream_ingress.sv b/rtl/stream_ingress.sv
index 76c664b..7fc89b1 100644
--- a/rtl/stream_ingress.sv
+++ b/rtl/stream_ingress.sv
@@ -1,7 +1,6 @@
 module stream_ingress import cgra_pkg::*; (
   input  logic clk,
   input  logic rst_n,
-  input  logic port_rst_n,
   input  logic [STREAM_WIDTH-1:0] s_axis_tdata,
   input  logic s_axis_tvalid,
   output logic s_axis_tready,
@@ -20,9 +19,8 @@ module stream_ingress import cgra_pkg::*; (
   logic full;
   logic empty;
 
-  // port_rst_n asserts without waiting for a clock edge, so no word is taken in the cycle in which
-  // the reset reaches the port but not yet the FIFO
-  assign s_axis_tready = !full && rst_n && port_rst_n;
+  // from the registered reset, so that the flag changes only after a clock edge
+  assign s_axis_tready = !full && rst_n;
 
   stream_fifo u_fifo (
     .clk(clk),
diff --git a/rtl/test_controller.sv b/rtl/test_controller.sv
index 1b49cd6..04e2b7a 100644
--- a/rtl/test_controller.sv
+++ b/rtl/test_controller.sv
@@ -21,6 +21,7 @@ module test_controller import cgra_pkg::*; (
   logic captured_clk;
   logic mode_clk;
   logic shift_select;
+  logic core_reset_caught_n;
 
   // capture pulses
   capture_controller u_capture_controller (
@@ -92,7 +93,18 @@ module test_controller import cgra_pkg::*; (
     .arst_n(core_rst_n),
     .test_mode(test_mode),
     .test_rst_n(rst_n),
-    .rst_n_out(core_reset_ring_n)
+    .rst_n_out(core_reset_caught_n)
+  );
+
+  // The copy above falls at once, even between ring clock edges, and holds a reset shorter than one ring cycle.
+  // Sample it again so that the ring side sees the core reset change only at its own clock edges.
+  synchronizer #(
+    .WIDTH(1)
+  ) u_core_reset_ring_view (
+    .clk(ring_domain_clk),
+    .rst_n(1'b1),
+    .d(core_reset_caught_n),
+    .q(core_reset_ring_n)
   );
 
   // registered like the tiles' entry flop, so the cluster logic leaves reset on the tiles' edge
diff --git a/tb/cgra_cluster_tb.sv b/tb/cgra_cluster_tb.sv
index bff59b3..1b39681 100644
--- a/tb/cgra_cluster_tb.sv
+++ b/tb/cgra_cluster_tb.sv
@@ -142,6 +142,7 @@ module cgra_cluster_tb;
   // stream ports, driven a quarter period after the edge and sampled just before the next
   int ingress_valid_percent[STREAMS] = '{100, 100};
   int egress_ready_percent[STREAMS] = '{100, 100};
+  int egress_ready_interval[STREAMS] = '{0, 0};
   bit stream_checks = 1'b0;
   int last_transfer_cycle = 0;
 
@@ -167,9 +168,47 @@ module cgra_cluster_tb;
         s_tdata[port] = bench_random::word();
       end
       m_tready[port] = bench_random::chance(egress_ready_percent[port]);
+      if (egress_ready_interval[port] != 0) begin
+        m_tready[port] = (cycle + 1) % egress_ready_interval[port] == 0;
+      end
     end
   endfunction
 
+  // The flags are flops, so they fall at the first rising edge of clk after rst_n falls (edge A) and rise no
+  // earlier than the second edge after it rises.
+  int edges_in_reset = 0;
+  int edges_after_release = 2;
+  realtime clk_edge_ns = -1.0;
+  int flag_reports = 0;
+
+  always @(negedge rst_n) begin
+    edges_in_reset = 0;
+  end
+
+  always @(posedge clk) begin
+    clk_edge_ns = $realtime;
+    if (rst_n === 1'b0) begin
+      edges_in_reset++;
+      edges_after_release = 0;
+    end else if (edges_after_release < 2) begin
+      edges_after_release++;
+    end
+  end
+
+  function automatic bit flags_held_low();
+    return rst_n === 1'b0 ? edges_in_reset != 0 : edges_after_release < 2;
+  endfunction
+
+  always @(s_tready or m_tvalid) begin
+    if (stream_checks && !test_mode && $realtime != clk_edge_ns) begin
+      if (flag_reports < 4) begin
+        fail($sformatf("stream flags moved to tready %b tvalid %b %0.3f ns after a clk edge (rst_n %b)", s_tready,
+                       m_tvalid, $realtime - clk_edge_ns, rst_n));
+      end
+      flag_reports++;
+    end
+  end
+
   function automatic void sample_streams();
     board.now_ns = $realtime;
     for (int port = 0; port < STREAMS; port++) begin
@@ -179,7 +218,7 @@ module cgra_cluster_tb;
         end else if (m_tvalid[port] && $isunknown(m_tdata[port])) begin
           fail($sformatf("egress %0d data is unknown", port));
         end
-        if (!rst_n && (s_tready[port] || m_tvalid[port])) begin
+        if (flags_held_low() && (s_tready[port] || m_tvalid[port])) begin
           fail($sformatf("stream port %0d offers a transfer during core reset", port));
         end
       end
@@ -650,6 +689,14 @@ module cgra_cluster_tb;
     ring_checks = 1'b1;
     wait_core_ready(64);
     stream_checks = 1'b1;
+    bench_watch::functional = !test_mode;
+    wait_ring_side_ready();
+  endtask
+
+  // Requests for the cluster are answered busy until the ring side has seen the core reset end, so the first frame
+  // sent after this has its last byte at edge CORE_RESET_BUSY_EDGES or later.
+  task automatic wait_ring_side_ready();
+    repeat (CORE_RESET_BUSY_EDGES - FRAME_BYTES) @(posedge ring_clk);
   endtask
 
   function automatic bit core_ready(int deadline);
@@ -883,13 +930,17 @@ module cgra_cluster_tb;
 
   // Each round after the first starts where both clocks stand as at time zero, with the random sequences seeded as
   // for a run of its own, so a run of several rounds repeats the separate runs' stimulus exactly.
-  task automatic restart_round(int round_seed);
+  task automatic align_clocks();
     realtime aligned = RING_PERIOD_NS;
     while (aligned / period_ns - $floor(aligned / period_ns + 0.5) > 0.001 ||
            aligned / period_ns - $floor(aligned / period_ns + 0.5) < -0.001) begin
       aligned += RING_PERIOD_NS;
     end
     #(aligned - ($realtime - aligned * $floor($realtime / aligned)) + 0.1);
+  endtask
+
+  task automatic restart_round(int round_seed);
+    align_clocks();
     bench_random::seed(round_seed);
     plan = new(round_seed);
     @(posedge clk);
@@ -1214,6 +1265,88 @@ module cgra_cluster_tb;
     wait_quiet(40, 1000);
     board.check(0, 1'b0);
     board.check(1, 1'b0);
+
+    // stream flags at a core reset
+    reset_before_edge(0.532);
+    reset_before_edge(0.1);
+    reset_before_edge(0.3);
+    reset_before_edge(1.0);
+  endtask
+
+  // two synchroniser stages and the register that the tiles' entry flop matches
+  localparam int RESET_RELEASE_EDGES = 3;
+
+  // Core reset with egress 0 full and stalled, ingress 0 full and ingress 1 unrouted, rst_n falling offset_ns
+  // before a rising edge of clk (edge A). The words offered at edge A go in and out, and the ingress word is
+  // lost with its FIFO.
+
+  task automatic reset_before_edge(real offset_ns);
+    int edge_a;
+    int release_edge;
+    word_t first_word;
+    run_stop();
+    plan.clear();
+    plan.build_row(0, 1, 1'b0);
+    write_plan(0);
+    board.restart();
+    board.ingress_queue[0].delete();
+    board.ingress_queue[1].delete();
+    run_start();
+    ingress_valid_percent = '{100, 100};
+    egress_ready_percent = '{0, 100};
+    board.send_words(0, 60, 1'b0);
+    board.send_words(1, 4, 1'b0);
+    wait_cycles(200);
+    if (m_tvalid[0] !== 1'b1 || s_tready[1] !== 1'b1) begin
+      fail($sformatf("before the core reset m0_axis_tvalid is %b and s1_axis_tready %b, expected 1 and 1",
+                     m_tvalid[0], s_tready[1]));
+    end
+
+    // egress 0 ready from two edges before edge A, and one more ingress 1 word offered at edge A
+    egress_ready_percent = '{100, 100};
+    @(posedge clk);
+    @(posedge clk);
+    board.send_words(1, 1, 1'b0);
+    #(period_ns - offset_ns);
+    rst_n = 1'b0;
+    edge_a = cycle + 1;
+    @(posedge clk);
+    #(period_ns * 0.1);
+    if (s_tready !== 2'b00 || m_tvalid !== 2'b00) begin
+      fail($sformatf("after edge A tready is %b and tvalid %b, expected 00 and 00", s_tready, m_tvalid));
+    end
+    if (board.receive_cycle[0].size() == 0 || board.receive_cycle[0][$] != edge_a) begin
+      fail($sformatf("no egress 0 word left at edge A, %0.3f ns after rst_n fell", offset_ns));
+    end
+    if (board.accept_cycle[1].size() == 0 || board.accept_cycle[1][$] != edge_a) begin
+      fail($sformatf("ingress 1 took no word at edge A, %0.3f ns after rst_n fell", offset_ns));
+    end
+    wait_cycles(6);
+    model.reset();
+    board.restart();
+    board.ingress_queue[0].delete();
+    board.ingress_queue[1].delete();
+    board.send_words(0, 2, 1'b0);
+    first_word = board.ingress_queue[0][0];
+
+    // first word after the reset
+    @(posedge clk);
+    #(period_ns * 0.25);
+    rst_n = 1'b1;
+    release_edge = cycle;
+    while (board.accept_cycle[0].size() == 0 && cycle < release_edge + 32) begin
+      @(posedge clk);
+    end
+    wait_cycles(1);
+    if (board.accept_cycle[0].size() == 0 || board.accept_cycle[0][0] != release_edge + RESET_RELEASE_EDGES + 1 ||
+        board.accepted_words[0][0] !== first_word) begin
+      fail($sformatf("after the core reset the first word was taken %0d edges after rst_n rose, expected %0d",
+                     board.accept_cycle[0].size() == 0 ? -1 : board.accept_cycle[0][0] - release_edge,
+                     RESET_RELEASE_EDGES + 1));
+    end
+    wait_ring_side_ready();
+    ring_read_check(0, LEVEL_BASE_ADDRESS + 1);
+    ring_read_check(0, STATUS_ADDRESS);
   endtask
 
   // ring reset
@@ -1271,6 +1404,98 @@ module cgra_cluster_tb;
     queue_idle(RING_RESET_RELEASE_CYCLES - 1, 1'b1);
     void'(queue_passing(2));
     ring_read_check(0, STATUS_ADDRESS);
+
+    // Core resets shorter than a ring cycle, falling 3 ns after a ring_clk edge. A run start taken at the first
+    // or second edge after the fall is answered busy and not carried out.
+    core_reset_around_frames(5.9, 8.9, 1, 3, 1'b1);
+    core_reset_around_frames(5.9, 8.9, 2, 3, 1'b1);
+    for (int first_edge = 3; first_edge < FRAME_BYTES + 1; first_edge++) begin
+      core_reset_around_frames(5.9, 8.9, first_edge, 2, 1'b0);
+    end
+
+    // longer core resets, rising early and late in the ring cycle
+    core_reset_around_frames(40.0, 0.6, 2, 3, 1'b0);
+    core_reset_around_frames(40.0, 0.6, 3, 2, 1'b0);
+    core_reset_around_frames(40.0, 9.4, 2, 3, 1'b0);
+    core_reset_around_frames(40.0, 9.4, 3, 2, 1'b0);
+  endtask
+
+  // Core reset around frames for node 0 sent back to back, the first a run start when run_request is set and the
+  // others reads of status and control. rst_n rises rise_phase_ns after a ring_clk edge and falls low_ns before
+  // that, and the last byte of the first frame arrives at ring_clk edge first_edge after rst_n rises. With a
+  // pulse shorter than the rest of the ring cycle, that is also edge first_edge after rst_n falls.
+  task automatic core_reset_around_frames(real low_ns, real rise_phase_ns, int first_edge, int count,
+                                          bit run_request);
+    int frames[$];
+    int last_edge;
+    int rise_edge;
+    int gap;
+    realtime rise_ns;
+    logic [1:0] status;
+    byte_t reply;
+    bit replied;
+    byte_t address;
+    int edge_number;
+    logic [1:0] expected_status;
+    byte_t expected;
+    bit served;
+    served = 1'b0;
+    while (ring_transmit.size() != 0) begin
+      @(posedge ring_clk);
+    end
+    @(posedge ring_clk);
+    #0.001;
+
+    // slot j of the queue arrives at edge ring_cycle + 1 + j
+    gap = first_edge + int'($ceil((low_ns + rise_phase_ns) / RING_PERIOD_NS)) + 1;
+    queue_idle(gap, 1'b1);
+    for (int index = 0; index < count; index++) begin
+      address = index == 0 && run_request ? CONTROL_ADDRESS : (index % 2 == 1 ? STATUS_ADDRESS : CONTROL_ADDRESS);
+      frames.push_back(queue_request(0, index == 0 && run_request ? OP_WRITE : OP_READ, address, 8'h01, 0));
+    end
+    last_edge = ring_cycle + gap + FRAME_BYTES;
+    rise_edge = last_edge - first_edge;
+    rise_ns = RING_PERIOD_NS * (rise_edge - ring_cycle) + rise_phase_ns + ($realtime - 0.001);
+    #(rise_ns - low_ns - $realtime);
+    rst_n = 1'b0;
+    #(low_ns);
+    rst_n = 1'b1;
+    model.reset();
+    board.restart();
+    $display("core reset from %0.3f to %0.3f ns, ring_clk edge %0d at %0.3f ns, first frame's last byte at edge %0d",
+             rise_ns - low_ns, rise_ns, rise_edge, RING_PERIOD_NS * rise_edge - RING_PERIOD_NS * 0.5, last_edge);
+
+    // replies
+    foreach (frames[index]) begin
+      edge_number = first_edge + FRAME_BYTES * index;
+      address = index == 0 && run_request ? CONTROL_ADDRESS : (index % 2 == 1 ? STATUS_ADDRESS : CONTROL_ADDRESS);
+      wait_reply(frames[index], status, reply, replied);
+      if (!replied) begin
+        fail($sformatf("no reply to the request at ring edge %0d after the core reset", edge_number));
+      end else if (edge_number < CORE_RESET_BUSY_EDGES - 1) begin
+        if (status != STATUS_BUSY) begin
+          fail($sformatf("%s at ring edge %0d after rst_n rose (%0.1f ns pulse) answered %0d, expected busy",
+                         index == 0 && run_request ? "run start" : $sformatf("read of %02h", address), edge_number,
+                         low_ns, status));
+        end
+      end else if (edge_number == CORE_RESET_BUSY_EDGES - 1 && status == STATUS_BUSY) begin
+        // the edge before is busy or served, by the phase of the two clocks
+      end else if (served) begin
+        // the previous frame, back to back, is still in progress
+        served = 1'b0;
+        if (status != STATUS_BUSY) begin
+          fail($sformatf("read of %02h at ring edge %0d, right after a served request, answered %0d, expected busy",
+                         address, edge_number, status));
+        end
+      end else begin
+        served = 1'b1;
+        model.register_read(0, address, 8'h01, expected_status, expected);
+        if (status != STATUS_OK || reply !== expected) begin
+          fail($sformatf("read of %02h at ring edge %0d after rst_n rose (%0.1f ns pulse) answered %0d %02h, expected %0d %02h",
+                         address, edge_number, low_ns, status, reply, STATUS_OK, expected));
+        end
+      end
+    end
   endtask
 
   function automatic void restart_after_flush(int remaining);
@@ -1341,6 +1566,83 @@ module cgra_cluster_tb;
     board.check(1, 1'b0);
   endtask
 
+  // Stop while tokens still drain through 12 pass PEs, with egress 0 ready one cycle in 30 from eight cycles
+  // after the splitter has taken the last word. The splitter takes word k at edge e + 1 + 2k, e being the edge
+  // that wrote the first word into the empty FIFO.
+  task automatic stop_while_draining();
+    byte_t data;
+    int last_take;
+    int received;
+    plan.clear();
+    plan.build_chain(0, 3);
+    write_plan(0);
+    board.restart();
+    run_start();
+    ingress_valid_percent = '{100, 100};
+    egress_ready_percent = '{100, 100};
+    board.send_words(0, 30, 1'b0);
+    while (board.accept_cycle[0].size() == 0) begin
+      @(posedge clk);
+    end
+    last_take = board.accept_cycle[0][0] + 1 + 2 * 29;
+    while (cycle < last_take + 8) begin
+      @(posedge clk);
+    end
+    egress_ready_interval[0] = 30;
+    run_stop();
+    ring_read(0, STATUS_ADDRESS, data);
+    received = board.received_words[0].size();
+    judge_bit(data, 1, 1'b0, "bit 1 array idle while tokens drain after a stop");
+    judge_bit(data, 2, 1'b0, "bit 2 half word held while tokens drain after a stop");
+    egress_ready_interval[0] = 0;
+    wait_streams(2000);
+    wait_quiet(20, 1000);
+    board.check(0, 1'b0);
+    $display("status %02h after the stop with %0d of 30 words out, then %0d more without a flush", data, received,
+             board.received_words[0].size() - received);
+    check_half_word(1'b0, "once the 12 PEs have drained");
+  endtask
+
+  // Two runs whose words start one cycle apart, with the stop at the same edge, so the splitter keeps the high
+  // half alone in one and a whole word in the other. The sink PE leaves every tile idle.
+  task automatic stop_splitter(int delay);
+    byte_t data;
+    byte_t level;
+    byte_t flushed_level;
+    plan.clear();
+    plan.build_sink(0);
+    write_plan(0);
+    board.restart();
+    ingress_valid_percent = '{100, 100};
+    align_clocks();
+    run_start();
+    wait_cycles(delay);
+    board.send_words(0, 60, 1'b0);
+    @(posedge ring_clk);
+    run_stop();
+    ring_read(0, STATUS_ADDRESS, data);
+    judge_bit(data, 1, 1'b0, $sformatf("bit 1 array idle with splitter 0 stopped, words from cycle %0d", delay));
+    judge_bit(data, 2, 1'b1, $sformatf("bit 2 half word held with splitter 0 stopped, words from cycle %0d", delay));
+    ring_read(0, LEVEL_BASE_ADDRESS, level);
+    flush();
+    ring_read(0, STATUS_ADDRESS, data);
+    judge_bit(data, 1, 1'b1, "bit 1 array idle after the flush of splitter 0");
+    judge_bit(data, 2, 1'b0, "bit 2 half word held after the flush of splitter 0");
+    ring_read(0, LEVEL_BASE_ADDRESS, flushed_level);
+    if (flushed_level != level) begin
+      fail($sformatf("the flush changed ingress FIFO 0 from %0d to %0d words", level, flushed_level));
+    end
+    $display("splitter 0 stopped with %0d words taken, words from cycle %0d", board.accepted_words[0].size() - level,
+             delay);
+
+    // the words left in the FIFO and the queue
+    run_start();
+    wait_streams(1000);
+    wait_quiet(20, 1000);
+    run_stop();
+    check_half_word(1'b0, "after the words left at splitter 0 have gone");
+  endtask
+
   // flush
   task automatic test_flush();
     byte_t level;
@@ -1483,6 +1785,11 @@ module cgra_cluster_tb;
     end
     run_stop();
     run_mesh(128);
+
+    // status bit 2 after a stop
+    stop_while_draining();
+    stop_splitter(4);
+    stop_splitter(5);
   endtask
 
   task automatic test_reconfigure();
@@ -1698,6 +2005,7 @@ module cgra_cluster_tb;
     ring_checks = 1'b0;
     egress_ready_percent = '{0, 0};
     @(negedge clk);
+    bench_watch::functional = 1'b0;
     test_mode = 1'b1;
     for (int pattern = 0; pattern < 2; pattern++) begin
       set_scan_enable(1'b1);
@@ -1737,6 +2045,7 @@ module cgra_cluster_tb;
     ring_checks = 1'b0;
     egress_ready_percent = '{0, 0};
     @(negedge clk);
+    bench_watch::functional = 1'b0;
     test_mode = 1'b1;
     set_scan_enable(1'b1);
     $display("FIGURE shift_start_ns %0d", int'($realtime));
diff --git a/tb/cgra_model_pkg.sv b/tb/cgra_model_pkg.sv
index 714dec6..8d67e67 100644
--- a/tb/cgra_model_pkg.sv
+++ b/tb/cgra_model_pkg.sv
@@ -8,6 +8,9 @@ package cgra_model_pkg;
   localparam int PE_SOURCE_BASE = SIDE_PORTS;
   localparam int ACCUMULATE_LIMIT = 256;
 
+  // ring_clk edge after rst_n rises from which a request for the cluster is served again
+  localparam int CORE_RESET_BUSY_EDGES = 8;
+
   typedef logic [DATA_WIDTH-1:0] token_t;
   typedef logic [STREAM_WIDTH-1:0] word_t;
   typedef logic [7:0] byte_t;
@@ -297,8 +300,26 @@ package cgra_model_pkg;
       return 1'b1;
     endfunction
 
-    // a splitter or a packer holding half a word
+    // Tokens waiting for a packer stand in the last tile's buffers.
+    function bit tiles_idle();
+      for (int tile = 0; tile < TILES; tile++) begin
+        if (!tile_idle(tile)) begin
+          return 1'b0;
+        end
+      end
+      for (int port = 0; port < STREAMS; port++) begin
+        if (egress_input[port].size() != 0) begin
+          return 1'b0;
+        end
+      end
+      return 1'b1;
+    endfunction
+
+    // a splitter holding a word or its high half, or a packer a low half, with every tile idle
     function bit half_word_held();
+      if (!tiles_idle()) begin
+        return 1'b0;
+      end
       for (int port = 0; port < STREAMS; port++) begin
         if (stranded_splitter[port] != 0 || packer_holds[port]) begin
           return 1'b1;
@@ -489,6 +510,15 @@ package cgra_model_pkg;
       end
     endfunction
 
+    function bit source_routed(int tile, int source);
+      for (int output_number = 0; output_number < OUTPUTS; output_number++) begin
+        if (route_enable(tile, output_number) && route_select(tile, output_number) == source) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     // A route over a cut arc never transfers, so the token stays where it was emitted.
     function void strand(int tile, int source);
       if (source >= PE_SOURCE_BASE) begin
@@ -572,6 +602,15 @@ package cgra_model_pkg;
       do begin
         progress = 1'b0;
         for (int port = 0; port < STREAMS; port++) begin
+          // A splitter whose source no route selects keeps its first word.
+          if (run && stream_enabled(port) && ingress_fifo[port].size() != 0 &&
+              !source_routed(tile_index(port, 0), SIDE_WEST * TRACKS)) begin
+            if (stranded_splitter[port] == 0) begin
+              void'(ingress_fifo[port].pop_front());
+              stranded_splitter[port] = 2;
+            end
+            continue;
+          end
           while (run && stream_enabled(port) && ingress_fifo[port].size() != 0) begin
             word = ingress_fifo[port].pop_front();
             deliver(tile_index(port, 0), SIDE_WEST * TRACKS, pack_low(word));
@@ -624,6 +663,13 @@ package cgra_model_pkg;
 
   endclass
 
+  // Checkers bound into the design read this, so that they judge only in functional operation.
+  class bench_watch;
+
+    static bit functional = 1'b0;
+
+  endclass
+
   // The bench draws its own random numbers, so that every simulator sees the same sequence.
   class bench_random;
 
@@ -1459,6 +1505,26 @@ package cgra_model_pkg;
       set_cut_route(middle, SIDE_EAST * TRACKS, down.source);
     endfunction
 
+    // pass PEs in every tile of a row, ingress to egress
+    function void build_chain(int row, int pes_per_tile);
+      stream_t stream = ingress(row);
+      for (int column = 0; column < TILE_COLUMNS; column++) begin
+        stream = stage(stream, pes_per_tile, 1'b0);
+        if (column != TILE_COLUMNS - 1) begin
+          stream = move(stream, SIDE_EAST, 0);
+        end
+      end
+      to_egress(stream);
+    endfunction
+
+    // A PE with both outputs disabled consumes every token of the ingress.
+    function void build_sink(int port);
+      int tile = tile_index(port, 0);
+      int pe = take_pe(tile);
+      connect(ingress(port), operand_a(pe));
+      set_pe(tile, pe, PE_OP_PASS, CONTROL_B_CONSTANT, 0, 0, '0, '0);
+    endfunction
+
     // An ingress route that ends on a cut arc in column 1, so its splitter keeps its word until a flush.
     function void build_held_word(int port);
       stream_t stream = move(ingress(port), SIDE_EAST, 0);
diff --git a/tb/ring_view_checker.sv b/tb/ring_view_checker.sv
new file mode 100644
index 0000000..961358e
--- /dev/null
+++ b/tb/ring_view_checker.sv
@@ -0,0 +1,34 @@
+module ring_reset_view_checker (
+  input logic clk,
+  input logic core_reset_n
+);
+
+  import cgra_model_pkg::*;
+
+  realtime clock_edge = -1.0;
+  int reports = 0;
+
+  always @(posedge clk) begin
+    clock_edge = $realtime;
+  end
+
+  always @(core_reset_n) begin
+    if (bench_watch::functional) begin
+      assert ($realtime == clock_edge)
+      else begin
+        if (reports < 2) begin
+          bench_log::fail($sformatf("ring side's core_reset_n moved to %b %0.3f ns after its clock edge", core_reset_n,
+                                    $realtime - clock_edge), $realtime);
+        end
+        reports++;
+      end
+    end
+  end
+
+endmodule
+
+// compiled only by the project's own check on the RTL, since the sign-off bench may not look inside the cluster
+bind ring_side ring_reset_view_checker u_reset_view_checker (
+  .clk(clk),
+  .core_reset_n(core_reset_n)
+);
