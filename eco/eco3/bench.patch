--- a/tb/edu_tb.sv
+++ b/tb/edu_tb.sv
@@ -606,6 +606,58 @@
     end
   endtask
 
+  // Lines of the directed drain checks, in the order they drain. Each line keeps its half, the
+  // edge of its first beat, the sum of its counts and where its first count sits. tuser and
+  // tlast are checked on every beat.
+  logic watch_drain;
+  int unsigned watch_beat_index;
+  int unsigned watch_sum;
+  string watch_first_count;
+  logic watch_half [$];
+  int unsigned watch_first [$];
+  int unsigned watch_total [$];
+  string watch_where [$];
+
+  task automatic watch_beat();
+    int n;
+    logic [7:0] user;
+    logic [15:0] count;
+    n = watch_beat_index;
+    user = {m_pix_tuser[7], n == 0, beat_beam(n)};
+    if (m_pix_tuser !== user || m_pix_tlast !== (n == 2047))
+      fail($sformatf("directed line %0d, beat %0d: tuser %02x tlast %0d", watch_total.size(), n, m_pix_tuser,
+                     m_pix_tlast));
+    if (n == 0) begin
+      watch_half.push_back(m_pix_tuser[7]);
+      watch_first.push_back(total_cycles);
+      watch_sum = 0;
+      watch_first_count = "";
+    end
+    for (int i = 0; i < 4; i++) begin
+      count = m_pix_tdata[16 * i +: 16];
+      if (count != 0 && watch_first_count == "")
+        watch_first_count = $sformatf("beam %0d pixel %0d holds %0d", beat_beam(n), 4 * ((n / 16) % 32) + i, count);
+      watch_sum += count;
+    end
+    beats_received++;
+    watch_beat_index = n + 1;
+    if (n == 2047) begin
+      watch_total.push_back(watch_sum);
+      watch_where.push_back(watch_first_count);
+      lines_received++;
+      watch_beat_index = 0;
+    end
+  endtask
+
+  task automatic watch_reset();
+    watch_drain = 1'b1;
+    watch_beat_index = 0;
+    watch_half.delete();
+    watch_first.delete();
+    watch_total.delete();
+    watch_where.delete();
+  endtask
+
   always @(posedge core_clk) begin
     logic [79:0] record;
     if (!core_rst_n) begin
@@ -617,6 +669,7 @@
       epoch_skipped = 1'b1;
       empty_beat_index = 0;
       empty_lines = 0;
+      watch_beat_index = 0;
     end else begin
       epoch_skipped = 1'b0;
     end
@@ -644,6 +697,8 @@
         late_beat();
       end else if (m_pix_tvalid && m_pix_tready && empty_drain) begin
         empty_beat();
+      end else if (m_pix_tvalid && m_pix_tready && watch_drain) begin
+        watch_beat();
       end else if (m_pix_tvalid && m_pix_tready) begin
         record = beat_mem[beat_index];
         if (record[79:76] != BEAT) begin
@@ -1700,6 +1755,327 @@
     script_active = 1'b0;
   endtask
 
+  // Directed checks of the drain order, the overrun edge and the frame rule (from release 5.1).
+  // Each starts from a core reset, so the next line uses half 0, the tables and counters are 0
+  // and no line is open. With zero tables every candidate scores alike, so each event adds 16 to
+  // its own element's beam. Each check prints its figures, and a miss fails the run once the
+  // run's checks are done.
+  localparam int LINE_CLOSE = (128 << 5) + 256;
+  localparam logic [5:0] QUADRANT_ELEMENTS [4] = '{6'd9, 6'd13, 6'd49, 6'd53};
+
+  string directed_misses;
+
+  task automatic directed_result(input string name, input string figures, input string miss);
+    $display("%s: %s", name, figures);
+    if (miss != "") begin
+      $display("%s MISS: %s", name, miss);
+      directed_misses = {directed_misses, " ", name};
+    end
+  endtask
+
+  task automatic directed_end();
+    if (directed_misses != "") fail({"directed checks missed:", directed_misses});
+  endtask
+
+  task automatic restart_core(input logic [3:0] dwell);
+    ready_mode = 2'd0;
+    request_core_reset(1'b0, 0, AT_CORE_NEGEDGE, 8);
+    wait_resets_done();
+    wait_core(SWEEP_CYCLES + 64);
+    enable_known_low = 1'b0;
+    write_ok(12'h004, {20'd0, dwell, 7'd0, 1'b1});
+    watch_reset();
+  endtask
+
+  // Pulses sampled at the given rising edge, counted by total_cycles
+  task automatic sync_pulse_at(input int unsigned edge_number, input logic frame, input logic line);
+    @(negedge core_clk);
+    while (total_cycles + 1 < edge_number) @(negedge core_clk);
+    if (total_cycles + 1 != edge_number) fail("directed check: a sync pulse's core_clk edge had passed");
+    sync_frame = frame;
+    sync_line = line;
+    @(negedge core_clk);
+    sync_frame = 1'b0;
+    sync_line = 1'b0;
+  endtask
+
+  // Returns in the time step of the given rising edge, or of the next one once it has passed,
+  // so that what is set then is driven from the next falling edge and sampled at the edge after
+  task automatic at_edge(input int unsigned edge_number);
+    @(negedge core_clk);
+    while (total_cycles + 1 < edge_number) @(negedge core_clk);
+    @(posedge core_clk);
+  endtask
+
+  task automatic offer_event(input logic [5:0] hit_element, input logic [31:0] timestamp);
+    wait (!direct_on);
+    direct_data = {90'd0, timestamp, hit_element};
+    direct_on = 1'b1;
+  endtask
+
+  // Waits for a number of drained lines, then a little longer, so that a further line would
+  // have started to drain
+  task automatic wait_lines(input int unsigned count, input int unsigned deadline);
+    @(negedge core_clk);
+    while (watch_total.size() < count && total_cycles < deadline) @(negedge core_clk);
+    wait_core(200);
+  endtask
+
+  function automatic string drained_halves();
+    string text;
+    text = "";
+    foreach (watch_half[k]) text = {text, $sformatf(" %0d", watch_half[k])};
+    return text;
+  endfunction
+
+  // Drained lines against the lines closed: the same number, each empty, halves alternating
+  // from half 0 in close order, each first beat after its line's close
+  function automatic string line_order_miss(input int unsigned closes [$]);
+    foreach (watch_half[k]) begin
+      if (k < closes.size() && watch_half[k] !== 1'(k))
+        return $sformatf("drained line %0d used half %0d, where line %0d of half %0d was due", k, watch_half[k], k,
+                         k % 2);
+      if (k < closes.size() && watch_first[k] <= closes[k])
+        return $sformatf("drained line %0d started at edge %0d, before line %0d closed at edge %0d", k,
+                         watch_first[k], k, closes[k]);
+    end
+    if (watch_half.size() != closes.size())
+      return $sformatf("%0d lines drained, expected %0d", watch_half.size(), closes.size());
+    foreach (watch_total[k]) begin
+      if (watch_total[k] != 0)
+        return $sformatf("drained line %0d holds counts (%s)", k, watch_where[k]);
+    end
+    return "";
+  endfunction
+
+  // A line that closes while an earlier closed line of its half still waits (Twinberry-EDU
+  // interface, sections Drain stream output and Requests that meet). Eight line pulses 150
+  // cycles apart at DWELL_SHIFT 5 with m_pix_tready high: from the third on each pulse reopens
+  // the half of the line two back, which closes that line at once and counts an overrun. Lines 0
+  // to 5 close so, each while the one before it in its half still waits, and lines 6 and 7 close
+  // by their counters. All eight drain in that order.
+  localparam int BURST_LINES = 8;
+  localparam int BURST_SPACING = 150;
+  localparam int BURST_OVERRUNS = 6;
+
+  task automatic burst_of_lines();
+    int unsigned start;
+    int unsigned closes [$];
+    logic [31:0] overruns;
+    logic [31:0] drained;
+    string miss;
+    start = total_cycles + 8;
+    for (int k = 0; k < BURST_LINES; k++) begin
+      sync_pulse_at(start + k * BURST_SPACING, k == 0, 1'b1);
+      if (k + 2 < BURST_LINES) closes.push_back(start + (k + 2) * BURST_SPACING);
+      else closes.push_back(start + k * BURST_SPACING + LINE_CLOSE);
+    end
+    wait_lines(BURST_LINES, start + 22000);
+    read_value(12'h020, overruns);
+    read_value(12'h024, drained);
+    miss = line_order_miss(closes);
+    if (miss == "" && overruns != BURST_OVERRUNS) miss = $sformatf("OVERRUNS %0d, expected %0d", overruns, BURST_OVERRUNS);
+    if (miss == "" && drained != BURST_LINES) miss = $sformatf("LINES_DRAINED %0d, expected %0d", drained, BURST_LINES);
+    directed_result("burst of lines", $sformatf("%0d line pulses %0d cycles apart, %0d lines drained, halves%s, OVERRUNS %0d, LINES_DRAINED %0d",
+                    BURST_LINES, BURST_SPACING, watch_half.size(), drained_halves(), overruns, drained), miss);
+  endtask
+
+  // The same without a burst: sync_line every 4,096 cycles at DWELL_SHIFT 5 for ten lines, each
+  // closed by its counter, while m_pix_tready is held low for 20,000 cycles from the first
+  // line's close. Up to three closed lines of a half then wait. A drain takes about 2,060 cycles
+  // a line after the stall, so every pulse from the third on (8,192 cycles after the first) still
+  // finds the line two back waiting or draining, and each counts an overrun.
+  localparam int STALL_LINES = 10;
+  localparam int STALL_SPACING = 4096;
+  localparam int STALL_CYCLES = 20000;
+  localparam int STALL_OVERRUNS = 8;
+
+  task automatic stalled_lines();
+    int unsigned start;
+    int unsigned closes [$];
+    logic [31:0] overruns;
+    logic [31:0] drained;
+    string miss;
+    ready_mode = 2'd2;
+    start = total_cycles + 8;
+    for (int k = 0; k < STALL_LINES; k++) closes.push_back(start + k * STALL_SPACING + LINE_CLOSE);
+    fork
+      for (int k = 0; k < STALL_LINES; k++) sync_pulse_at(start + k * STALL_SPACING, k == 0, 1'b1);
+      begin
+        at_edge(start + LINE_CLOSE + STALL_CYCLES - 1);
+        ready_mode = 2'd0;
+      end
+    join
+    wait_lines(STALL_LINES, start + 52000);
+    read_value(12'h020, overruns);
+    read_value(12'h024, drained);
+    miss = line_order_miss(closes);
+    if (miss == "" && overruns != STALL_OVERRUNS) miss = $sformatf("OVERRUNS %0d, expected %0d", overruns, STALL_OVERRUNS);
+    if (miss == "" && drained != STALL_LINES) miss = $sformatf("LINES_DRAINED %0d, expected %0d", drained, STALL_LINES);
+    directed_result("stalled lines", $sformatf("%0d lines %0d cycles apart behind a %0d-cycle stall, %0d lines drained, halves%s, OVERRUNS %0d, LINES_DRAINED %0d",
+                    STALL_LINES, STALL_SPACING, STALL_CYCLES, watch_half.size(), drained_halves(), overruns, drained), miss);
+  endtask
+
+  // A sync_line near the end of its half's drain (Twinberry-EDU interface, section Requests that
+  // meet, the overrun row). Line A (half 0) and line B (half 1) open 100 cycles apart at
+  // DWELL_SHIFT 5, and m_pix_tready is held low until 40 cycles after A's close, so that A's
+  // last beat leaves at a fixed edge E. Line C reopens half 0 at E + offset, and events stamped
+  // in C, spread over the quadrants, are offered from E + 21 on, one every other cycle for 4,000
+  // cycles. Events of C may be dropped only until A's drain has finished, which is before the
+  // first of them is offered, so each must be counted in C. An overrun may be counted at E and
+  // E + 1, and none later. The first trial finds E, and the others pulse on the edge it gives.
+  localparam int EDGE_EVENTS = 2000;
+  localparam int EDGE_HOLD = 40;
+
+  task automatic reopen_at_drain_end(input int offset, inout int unsigned last_delay);
+    int unsigned start;
+    int unsigned last_edge;
+    int unsigned line_c;
+    int unsigned offered;
+    logic [31:0] dropped;
+    logic [31:0] overruns;
+    logic [31:0] status;
+    logic [31:0] drained;
+    int unsigned counted;
+    string name;
+    string miss;
+    name = offset == 0 ? "line C at E" : $sformatf("line C at E+%0d", offset);
+    ready_mode = 2'd2;
+    start = total_cycles + 8;
+    sync_pulse_at(start, 1'b1, 1'b1);
+    sync_pulse_at(start + 100, 1'b0, 1'b1);
+    at_edge(start + LINE_CLOSE + EDGE_HOLD - 1);
+    ready_mode = 2'd0;
+    if (last_delay == 0) begin
+      @(negedge core_clk);
+      while (watch_total.size() < 1) @(negedge core_clk);
+      last_edge = total_cycles;
+      last_delay = last_edge - start;
+      line_c = last_edge + offset;
+      sync_pulse_at(line_c, 1'b0, 1'b1);
+    end else begin
+      line_c = start + last_delay + offset;
+      fork
+        sync_pulse_at(line_c, 1'b0, 1'b1);
+        begin
+          @(negedge core_clk);
+          while (watch_total.size() < 1) @(negedge core_clk);
+          last_edge = total_cycles;
+        end
+      join
+    end
+
+    // Events stamped 19 cycles before their offer, from line C's first cycle on
+    script_active = 1'b1;
+    offered = 0;
+    for (int n = 0; n < EDGE_EVENTS; n++) begin
+      at_edge(last_edge + 20 + 2 * n);
+      offer_event(QUADRANT_ELEMENTS[n % 4], last_edge + 2 + 2 * n - start);
+      offered++;
+    end
+    wait (!direct_on);
+    wait_core(64);
+    script_active = 1'b0;
+
+    wait_lines(3, line_c + LINE_CLOSE + 3000);
+    read_value(12'h014, dropped);
+    read_value(12'h020, overruns);
+    read_value(12'h008, status);
+    read_value(12'h024, drained);
+    counted = watch_total.size() >= 3 ? watch_total[2] / 16 : 0;
+    miss = "";
+    if (last_edge != start + last_delay)
+      miss = $sformatf("A's last beat left %0d cycles after its pulse, where the trial assumed %0d", last_edge - start,
+                       last_delay);
+    else if (watch_half.size() != 3 || watch_half[0] !== 1'b0 || watch_half[1] !== 1'b1 || watch_half[2] !== 1'b0)
+      miss = $sformatf("%0d lines drained with halves%s, expected A, B and C with halves 0 1 0", watch_half.size(),
+                       drained_halves());
+    else if (watch_total[0] != 0 || watch_total[1] != 0)
+      miss = "line A or B holds counts";
+    else if (dropped != 0 || counted != offered || watch_total[2] != 16 * offered)
+      miss = $sformatf("%0d of C's events dropped and %0d counted, where all %0d come after A's drain and must be counted",
+                       dropped, counted, offered);
+    else if (overruns > (offset <= 1 ? 1 : 0))
+      miss = $sformatf("OVERRUNS %0d", overruns);
+    else if (status[7] !== (overruns != 0))
+      miss = $sformatf("STATUS.overrun %0d with OVERRUNS %0d", status[7], overruns);
+    else if (drained != 3)
+      miss = $sformatf("LINES_DRAINED %0d, expected 3", drained);
+    directed_result(name, $sformatf("A's last beat at E = %0d cycles after its pulse, C at E+%0d, %0d events offered from E+21, %0d dropped, %0d counted in C, OVERRUNS %0d, STATUS.overrun %0d",
+                    last_edge - start, offset, offered, dropped, counted, overruns, status[7]), miss);
+  endtask
+
+  task automatic drain_order_checks();
+    int unsigned last_delay;
+    last_delay = 0;
+    directed_misses = "";
+    for (int offset = 2; offset >= 0; offset--) begin
+      restart_core(4'd5);
+      reopen_at_drain_end(offset, last_delay);
+    end
+    restart_core(4'd5);
+    burst_of_lines();
+    restart_core(4'd5);
+    stalled_lines();
+    directed_end();
+  endtask
+
+  // Stamps of a frame that had no line, seen after the next sync_frame (Twinberry-EDU
+  // interface, section Pixel and line, rule 1). They belong to that frame, which has no line, so
+  // they are dropped. Frame A has one line at DWELL_SHIFT 9 (65,536 cycles of pixels), frame B
+  // starts 20,000 cycles later with no line, and frame C 3,000 cycles after B. Sixteen events
+  // stamped in B's last 16 cycles are offered from C's first cycle on. Two line pulses then
+  // reopen A's half, so that A's line drains whether or not frame C closed it, and it must be
+  // empty.
+  localparam int FRAME_B = 20000;
+  localparam int FRAME_C = 23000;
+  localparam int FRAME_EVENTS = 16;
+
+  task automatic frame_without_line();
+    int unsigned start;
+    logic [31:0] dropped;
+    string counts;
+    string miss;
+    directed_misses = "";
+    restart_core(4'd9);
+    start = total_cycles + 8;
+    sync_pulse_at(start, 1'b1, 1'b1);
+    sync_pulse_at(start + FRAME_B, 1'b1, 1'b0);
+    fork
+      sync_pulse_at(start + FRAME_C, 1'b1, 1'b0);
+      begin
+        at_edge(start + FRAME_C - 1);
+        script_active = 1'b1;
+        for (int n = 0; n < FRAME_EVENTS; n++)
+          burst_queue.push_back({90'd0, 32'(FRAME_C - FRAME_B - FRAME_EVENTS + n), QUADRANT_ELEMENTS[n % 4]});
+      end
+    join
+    wait (burst_queue.size() == 0);
+    wait_core(64);
+    script_active = 1'b0;
+    read_value(12'h014, dropped);
+
+    // A's line is made to drain
+    sync_pulse_at(start + FRAME_C + 200, 1'b0, 1'b1);
+    sync_pulse_at(start + FRAME_C + 300, 1'b0, 1'b1);
+    wait_lines(1, start + FRAME_C + 5000);
+    counts = "no line";
+    if (watch_total.size() != 0) begin
+      counts = $sformatf("%0d counts", watch_total[0]);
+      if (watch_where[0] != "") counts = {counts, ", ", watch_where[0]};
+    end
+    miss = "";
+    if (watch_half.size() != 1 || watch_half[0] !== 1'b0)
+      miss = $sformatf("%0d lines drained with halves%s, expected frame A's line alone, half 0", watch_half.size(),
+                       drained_halves());
+    else if (dropped != FRAME_EVENTS || watch_total[0] != 0)
+      miss = $sformatf("%0d of the %0d events dropped and %0d counted into frame A's line", dropped, FRAME_EVENTS,
+                       watch_total[0] / 16);
+    directed_result("line-less frame", $sformatf("%0d events stamped %0d to %0d in frame B, offered from frame C on: EVENTS_DROPPED %0d, frame A's line holds %s",
+                    FRAME_EVENTS, FRAME_C - FRAME_B - FRAME_EVENTS, FRAME_C - FRAME_B - 1, dropped, counts), miss);
+    directed_end();
+  endtask
+
   // Both resets at their minimum lengths, alone, together and in each order
   task automatic reset_health(input logic core_was_reset);
     wait_core(16);
@@ -1828,6 +2204,8 @@
     empty_beat_index = 0;
     empty_lines = 0;
     empty_half = 1'b0;
+    watch_drain = 1'b0;
+    watch_beat_index = 0;
     gap_percent = 0;
     window_start = 0;
     window_stop = 0;
@@ -1907,7 +2285,11 @@
       "registers": registers_directed();
       "reset_core": core_reset_crossings();
       "reset_axil": axil_reset_crossings();
-      "lines": dwell_meetings();
+      "lines": begin
+        dwell_meetings();
+        frame_without_line();
+      end
+      "drain": drain_order_checks();
       default: begin
       end
     endcase
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -60,9 +60,9 @@
    * - ``random_quadrants``
      - the same load with uniformly random quadrants; prints ``FIGURE random_events_per_kcycle``. Events stamped in every line's last pixel are all counted in (R3).
    * - ``lines``
-     - three-line frames back to back and a ``sync_frame`` while one line is open and another drains (R1); events on the first and last cycle of pixels 0 and 127 at DWELL_SHIFT 5 and 12 with a line start that is not 0 (R5); a restarted time base; back-to-back single-line frames; early, late and doubled ``sync_line``; a line closed two frames back; two lines that close in one cycle, the older by the frame rule and the newer by its own counter, which must drain oldest first; then 17 trials in which a write of ``CONTROL.dwell_shift`` (5 and 6 in turn) meets a ``sync_line`` that comes one core cycle later in each trial, from a pulse that reaches the tracker before the write's address handshake to one at the pins after its response. Each trial line carries one event, and its close, its beats and the event's pixel must all follow either the old or the new value
+     - three-line frames back to back and a ``sync_frame`` while one line is open and another drains (R1); events on the first and last cycle of pixels 0 and 127 at DWELL_SHIFT 5 and 12 with a line start that is not 0 (R5); a restarted time base; back-to-back single-line frames; early, late and doubled ``sync_line``; a line closed two frames back; two lines that close in one cycle, the older by the frame rule and the newer by its own counter, which must drain oldest first; then 17 trials in which a write of ``CONTROL.dwell_shift`` (5 and 6 in turn) meets a ``sync_line`` that comes one core cycle later in each trial, from a pulse that reaches the tracker before the write's address handshake to one at the pins after its response. Each trial line carries one event, and its close, its beats and the event's pixel must all follow either the old or the new value; from release 5.1, after a core reset, a frame with no line between two others, whose 16 events stamped in its last cycles and offered from the next ``sync_frame`` on must all be dropped, with none counted into the line of the frame before
    * - ``drain``
-     - back-to-back lines with no overrun (R2); the corner pattern of R8 while a line drains; the worst bank contention up to a line's end with ``UPDATES_LATE`` at 0; random back-pressure with the stream rules, after which ``STATUS.overrun`` is still 0; a stream throttled to one beat in four that forces an overrun at the legal line period of DWELL_SHIFT 5, which sets ``STATUS.overrun``, and a write of bit 7 that clears it; both halves closed and waiting behind a held stream, released in two cycles of different parity, so that the line that closed first must drain next; a ``sync_line`` for the half of a line still open, which closes that line at once, drains it whole and blocks the new line until then
+     - back-to-back lines with no overrun (R2); the corner pattern of R8 while a line drains; the worst bank contention up to a line's end with ``UPDATES_LATE`` at 0; random back-pressure with the stream rules, after which ``STATUS.overrun`` is still 0; a stream throttled to one beat in four that forces an overrun at the legal line period of DWELL_SHIFT 5, which sets ``STATUS.overrun``, and a write of bit 7 that clears it; both halves closed and waiting behind a held stream, released in two cycles of different parity, so that the line that closed first must drain next; a ``sync_line`` for the half of a line still open, which closes that line at once, drains it whole and blocks the new line until then; from release 5.1, each after a core reset: a ``sync_line`` that reopens a half in the cycle of its drain's last beat, one cycle later and two cycles later, whose line must then count every one of the 2,000 events offered after that drain; eight line pulses 150 cycles apart, six of them overruns; and ten lines 4,096 cycles apart behind a 20,000-cycle stall, eight of them overruns. Every line of the last two must drain, empty, in the order the lines closed, with the halves alternating
    * - ``banks``
      - X X X, X Y X, X idle X and two pixels of one word in every bank of every quadrant, idle and against a drain (R4); three sources into each corner beam; one pixel saturated 205 times; score ties; hits on every edge and corner element where an invalid neighbour would win; every bank's update queue filled while a line drains, with remote updates and pairs of local updates into one bank, and bursts released by the router's waits on an overloaded corner bank
    * - ``registers``
@@ -82,8 +82,9 @@
 ==========================
 
 * Every drain beat is compared with the model (in the ``dwell_shift``
-  trials of ``lines``, the late line of ``registers`` and the lines that
-  the directed overruns close, with the bench's own expectation), and once
+  trials of ``lines``, the late line of ``registers``, the lines that
+  the directed overruns close and the directed lines of release 5.1, with
+  the bench's own expectation), and once
   ``m_pix_tvalid`` is high it must stay high with the beat unchanged until
   ``m_pix_tready``.
 * A line's first beat is valid only after the line's close, and within 128
@@ -129,7 +130,7 @@
 just after a core reset leave out ``STATUS.error``, because the event held
 through the sweep is dropped soon after it).
 
-Three outcomes cannot be predicted exactly. The forced overrun in ``drain``
+Four outcomes cannot be predicted exactly. The forced overrun in ``drain``
 is checked as ``OVERRUNS`` of at least 1, and the new line of that half
 gets no events until its drain can have finished. A register access that
 meets a core reset may end with SLVERR, or with OKAY and the data read
@@ -144,6 +145,9 @@
 handshake must give the old value, and one at the pins after the write's
 response the new one. The run fails unless the trials give both values and
 both kinds of pulse.
+A ``sync_line`` that reopens a half in the cycle of its drain's last beat,
+or one cycle later, may or may not count an overrun, and one two cycles
+later must not.
 
 Readings of the specification
 =============================
@@ -159,6 +163,10 @@
   would pass 0xFFFF; reaching 0xFFFF exactly is not counted;
 * ``EVENTS_IN`` counts every accepted event, including those that are
   dropped.
+* every ``sync_frame`` starts a frame, also one that follows a frame with
+  no line (from release 5.1), so a line closes at the second ``sync_frame``
+  after its own, and stamps above the time base after a frame with no line
+  match no line.
 
 The stimulus avoids the cases that the specification leaves open: a newest
 line that no longer covers a timestamp that an older open line does, and an
@@ -207,6 +215,13 @@
   close depends on the pipeline's latency, which the model does not give.
   The run requires some of each outcome and no drop, so it shows that
   ``UPDATES_LATE`` sets ``STATUS.error`` but not where the boundary lies.
+* The drain-end trials in ``drain`` find the edge of the last beat in
+  their first trial, where the pulse follows the beat, and pulse on or one
+  cycle after that edge in the other two. This holds because the stream
+  sends one beat a cycle from the rise of ``m_pix_tready``, and each trial
+  fails if its last beat comes at another edge.
+* The counts of the directed lines of release 5.1 are checked as a sum over
+  the line and the place of its first count, not pixel by pixel.
 * The bench releases ``core_rst_n`` at a falling edge of ``core_clk``, so
   the release always meets the synchronizer's setup time and the time
   base's origin is exact.
