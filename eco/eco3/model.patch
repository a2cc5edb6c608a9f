--- a/model/scenario.py
+++ b/model/scenario.py
@@ -205,7 +205,6 @@
             if self.epoch_of(t) != epoch:
                 epoch = self.epoch_of(t)
                 frame_id = 0
-                frame_has_line = False
                 half = 0
                 seen_frame = False
                 self.frames.append((self.epoch_starts[epoch], epoch, frame_id, self.epoch_starts[epoch]))
@@ -213,12 +212,12 @@
                 continue
             if value & 1:
                 seen_frame = True
-                if frame_has_line:
-                    frame_id += 1
-                    frame_has_line = False
-                    for line in self.lines:
-                        if line.epoch == epoch and line.frame <= frame_id - 2 and line.close_at > t:
-                            line.close_at = t
+                # Every sync_frame starts a frame (from release 5.1), also one with no line
+                # since the last, so a line two frames back closes here
+                frame_id += 1
+                for line in self.lines:
+                    if line.epoch == epoch and line.frame <= frame_id - 2 and line.close_at > t:
+                        line.close_at = t
                 self.frames.append((t, epoch, frame_id, t))
                 self.line_number_changes.append((t, epoch, 0))
             if value & 2:
@@ -240,7 +239,6 @@
                     line.previous_same_half = None
                 self.lines.append(line)
                 self.line_number_changes.append((t, epoch, number))
-                frame_has_line = True
                 half ^= 1
         self.change_points = sorted({op[0] for op in self.timeline if op[1] in (OP_SYNC, OP_CORE_RESET)} |
                                     {line.close_at for line in self.lines})
