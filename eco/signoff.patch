diff --git a/signoff/mmu-base.toml b/signoff/mmu-base.toml
new file mode 100644
index 0000000..5043253
--- /dev/null
+++ b/signoff/mmu-base.toml
@@ -0,0 +1,8 @@
+# Base revision
+
+design = "design.json"
+
+[files]
+synth = "build/flow/synth/mmu.v"
+def = "build/flow/6_final.def"
+gds = "build/flow/6_final.gds"
diff --git a/signoff/mmu-overflow.toml b/signoff/mmu-overflow.toml
new file mode 100644
index 0000000..b316291
--- /dev/null
+++ b/signoff/mmu-overflow.toml
@@ -0,0 +1,23 @@
+# Queue overflow revision
+
+# The design names the patched RTL that make eco-design-overflow writes.
+design = "build/eco/overflow/design.json"
+
+# The ECO stage works on the base revision's routed layout.
+[files]
+synth = "build/eco/overflow/flow/synth/mmu.v"
+def = "build/eco/overflow/flow/6_final.def"
+gds = "build/eco/overflow/flow/6_final.gds"
+
+# Only the overflow flags and their interrupt term change. The SRAMs, the grid and the pins stay where
+# the base revision put them.
+[frozen]
+start = "build/flow/6_final.def"
+keep = ["ports", "pins", "pin_order", "outline"]
+reason = "a functional ECO on the base revision's routed layout, which moves no macro, pin or grid shape"
+
+# Disturbance of the ECO, cells added and moved
+[[goal]]
+figure = "eco_cells"
+value = "cells_added + cells_moved"
+max = 400
diff --git a/signoff/mmu-reclaim.toml b/signoff/mmu-reclaim.toml
new file mode 100644
index 0000000..9054dea
--- /dev/null
+++ b/signoff/mmu-reclaim.toml
@@ -0,0 +1,23 @@
+# Slot reclaim revision
+
+# The design names the patched RTL that make eco-design-reclaim writes.
+design = "build/eco/reclaim/design.json"
+
+# The ECO stage works on the base revision's routed layout.
+[files]
+synth = "build/eco/reclaim/flow/synth/mmu.v"
+def = "build/eco/reclaim/flow/6_final.def"
+gds = "build/eco/reclaim/flow/6_final.gds"
+
+# Only the reclaim bits and the arbiter's select change. The SRAMs, the grid and the pins stay where
+# the base revision put them.
+[frozen]
+start = "build/flow/6_final.def"
+keep = ["ports", "pins", "pin_order", "outline"]
+reason = "a functional ECO on the base revision's routed layout, which moves no macro, pin or grid shape"
+
+# Disturbance of the ECO, cells added and moved
+[[goal]]
+figure = "eco_cells"
+value = "cells_added + cells_moved"
+max = 400
diff --git a/signoff/mmu.toml b/signoff/mmu.toml
index e80eabe..1350329 100644
--- a/signoff/mmu.toml
+++ b/signoff/mmu.toml
@@ -1,12 +1,13 @@
 # Parnassus-MMU sign-off configuration
 
-include = ["signoff/mmu.limits.toml", "signoff/mmu.power.toml"]
-design = "design.json"
-
-[files]
-synth = "build/flow/synth/mmu.v"
-def = "build/flow/6_final.def"
-gds = "build/flow/6_final.gds"
+# The revision (base, reclaim or overflow) selects the design, its files and
+# what it keeps frozen, for example -D revision=reclaim. The limits and
+# everything below apply to every revision.
+include = ["signoff/mmu.limits.toml", "signoff/mmu.power.toml", "signoff/mmu-$revision.toml"]
+name = "mmu-$revision"
+
+[vars]
+revision = "base"
 
 # Modes
 # One constraint file serves both. It reads SIGNOFF_MODE, holds test_mode
