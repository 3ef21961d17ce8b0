diff -ruN a/constraints/top/boundary.sdc b/constraints/top/boundary.sdc
--- a/constraints/top/boundary.sdc
+++ b/constraints/top/boundary.sdc
@@ -8,9 +8,3 @@
 
 # Load the mean clock arrival commands
 source /opt/signoff/sdc.tcl
-
-# Reserved ordering flag at the slice pins
-# The slice drives xmit_header[11] from a constant until the late change sets
-# the flag, so its view has no arc on that pin and the merge's capture register
-# would be an unconstrained endpoint. Hold the pin at the value it has.
-set_case_analysis 0 [get_pins {u_slice*/xmit_header[11]}]
