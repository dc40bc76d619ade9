diff --git a/model/murphi/link.m b/model/murphi/link.m
index d424874..e8a08eb 100644
--- a/model/murphi/link.m
+++ b/model/murphi/link.m
@@ -1,6 +1,6 @@
 const
   buffer_depth: 2;
-  queue_depth: 2;
+  queue_depth: 3;
   -- cycles from one configuration write to the next at either end
   write_gap: 1;
   -- a write may set the enable bit again in the cycle after a protocol error cleared it
@@ -36,6 +36,13 @@ type
     err: boolean;
   end;
 
+  -- The stale flag of the RTL, and the checker's mark of a flit granted before
+  -- a link fall.
+  entry_state: record
+    stale: boolean;
+    old: boolean;
+  end;
+
   sender: record
     enable: boolean;
     wait: gap_count;
@@ -51,12 +58,18 @@ type
     xbar: flit;
 
     queue: array [0..queue_depth - 1] of flit;
+    entry: array [0..queue_depth - 1] of entry_state;
     count: queue_count;
     credit_in: boolean;
     credits: depth_count;
     pop: boolean;
     out_valid: boolean;
     out: flit;
+
+    -- checker marks of flits granted before a link fall
+    open_old: boolean;
+    xbar_old: boolean;
+    out_old: boolean;
   end;
 
   receiver: record
@@ -214,9 +227,14 @@ begin
   return fast_partner ? b_pin_credit() : a.credit_in;
 end;
 
+function a_head_stale(): boolean;
+begin
+  return a.count > 0 & a.entry[0].stale;
+end;
+
 function a_ready(): boolean;
 begin
-  return a_link_up() & a.count > 0 & (a.credits > 0 | a_credit_now());
+  return a_link_up() & a.count > 0 & !a_head_stale() & (a.credits > 0 | a_credit_now());
 end;
 
 function b_accept(): boolean;
@@ -308,6 +326,7 @@ var
   keep: boolean;
   write_queue: boolean;
   granted: flit;
+  granted_old: boolean;
   accept: boolean;
   accept_other: boolean;
   violation: boolean;
@@ -333,29 +352,48 @@ begin
   pin_credit := b_pin_credit();
   credit_now := a_credit_now();
 
-  -- sender output queue
+  -- sender output queue, a stale head discarded also after link-up
   sent := a_ready() & !other_send;
-  leave_queue := sent | (!a_up & a.count > 0);
+  leave_queue := sent | (a.count > 0 & (a_head_stale() | !a_up));
+  assert !(leave_queue & !sent & a_up & !a.entry[0].old) "a flit granted after the last link fall was discarded";
   na.out_valid := sent;
   if sent then
     na.out := a.queue[0];
+    na.out_old := a.entry[0].old;
   else
     undefine na.out;
+    undefine na.out_old;
   endif;
   na.pop := leave_queue;
   if leave_queue then
     for i := 0 to queue_depth - 2 do
       na.queue[i] := a.queue[i + 1];
+      na.entry[i] := a.entry[i + 1];
     endfor;
     undefine na.queue[queue_depth - 1];
+    undefine na.entry[queue_depth - 1];
     na.count := a.count - 1;
   endif;
   if a.xbar_valid then
     assert a.count < queue_depth "write into a full output queue";
     na.queue[na.count] := a.xbar;
+    na.entry[na.count].stale := false;
+    na.entry[na.count].old := a.xbar_old;
     na.count := na.count + 1;
   endif;
   undefine na.xbar;
+  undefine na.xbar_old;
+
+  -- Every flag is set in a cycle with the link down. Flags of empty entries are
+  -- left undefined, since a write sets or clears the flag of its own entry.
+  if !a_up then
+    for i := 0 to queue_depth - 1 do
+      if i < na.count then
+        na.entry[i].stale := true;
+        na.entry[i].old := true;
+      endif;
+    endfor;
+  endif;
 
   -- sender link credits
   if a_up then
@@ -378,23 +416,31 @@ begin
     if head then
       granted.index := 0;
       granted.length := offer;
+      granted_old := false;
     else
       granted.index := 1;
+      granted_old := a.open_old;
     endif;
     na.open := !tail;
     if tail then
       na.held := false;
       na.dropping := false;
+      undefine na.open_old;
     else
       na.held := true;
       na.dropping := !keep;
+      na.open_old := granted_old | !a_up;
     endif;
   else
     na.dropping := a.dropping | (a.held & !a_up);
+    if a.open then
+      na.open_old := a.open_old | !a_up;
+    endif;
   endif;
   na.xbar_valid := write_queue;
   if write_queue then
     na.xbar := granted;
+    na.xbar_old := granted_old;
   endif;
   na.free := a.free - (write_queue ? 1 : 0) + (a.pop ? 1 : 0);
 
@@ -564,6 +610,9 @@ begin
 end;
 end;
 
+invariant "no flit from before a link fall is sent after link-up"
+  !(a.out_valid & a.out_old);
+
 invariant "credits given cover the buffered flits"
   b.given >= b.occupancy;
 
