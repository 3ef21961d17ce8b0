Deliberately broken pipeline model for eco-model-selftest: a reissue sent with the
ordering flag leaves the write's count at 3 instead of restarting it.

--- a/protocol/pipeline.m
+++ b/protocol/pipeline.m
@@ -448,7 +448,6 @@
     -- Set the ordering flag at count 3 with a snoop waiting, and restart the count
     if now[way].attempt = COUNT_LIMIT & now[way].snoopWait then
       assert now[way].retries = COUNT_LIMIT "ordering flag sent before three retries since the last flag";
-      tags[way].attempt := 0;
       tags[way].retries := 0;
     else
       assert !now[way].promoted "write promoted at count 3 sent without the ordering flag";
