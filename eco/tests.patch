diff -ru a/tests/run_bench.sh b/tests/run_bench.sh
--- a/tests/run_bench.sh	2026-12-25 02:10:20.977998033 +0000
+++ b/tests/run_bench.sh	2026-12-25 02:10:21.129760838 +0000
@@ -22,8 +22,10 @@
   [underrun]="+test=underrun"
   [saturation]="+test=saturation"
   [store]="+test=store"
+  [clip_count]="+test=clip_count"
+  [clip_sequence]="+test=clip_sequence"
 )
-order="workload pass delay collisions reset_main reset_ring reset_both underrun saturation store"
+order="workload pass delay collisions reset_main reset_ring reset_both underrun saturation store clip_count clip_sequence"
 
 usage() {
   echo "usage: tests/run_bench.sh [--build-only] [run ...]"
