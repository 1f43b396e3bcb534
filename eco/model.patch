--- a/model/issue_stage.m
+++ b/model/issue_stage.m
@@ -5,13 +5,14 @@
   WAIT_LIMIT : 4;               -- cycles a request may wait at the issue stage
   OLD_CONFIG_RULE : 0;          -- 1: CONFIG issues only while holding priority
   BUBBLE_FLIPS : 0;             -- 1: priority also flips in the cycle after a CONFIG
-  FAULT : 0;                    -- 1 no slot rule after SUM_LOOKUP, 2 no descriptor bubble
+  FAULT : 0;                    -- 1 no slot rule after SUM_LOOKUP, 2 no descriptor bubble,
+                                -- 3 every SUM_LOOKUP issued as a summed read
 
 type
   Port : 0..1;
   Slice : 0..SLICES-1;
   Bank : 0..BANKS-1;
-  Kind : enum { IDLE, SINGLE, REJECTED, SUM, CONFIG };
+  Kind : enum { IDLE, SINGLE, REJECTED, SUM, SHARED_SUM, CONFIG };
   Wait : 0..WAIT_LIMIT;
   Slot : 0..2;                  -- response cycle less issue cycle less 10
 
@@ -19,8 +20,9 @@
     valid : boolean;
     kind : Kind;
     slice : Slice;              -- SINGLE only
-    bank : Bank;                -- SINGLE, and replica 0 of a SUM
+    bank : Bank;                -- SINGLE, replica 0 of a summed SUM, the word of a shared SUM
     version : boolean;          -- descriptor table as read at stage 2
+    percpu_in : boolean;        -- SUM: the table version in which its map is per-CPU
     wait : Wait;
   end;
 
@@ -41,8 +43,28 @@
   response_slot : array [Port] of array [Slot] of boolean;
   stage_free : array [Port] of boolean;                   -- stage 3 takes a new request at the next edge
 
+-- SUMMED READS
+-- A SUM_LOOKUP enters as SUM when stage 2 reads its map as per-CPU and as
+-- SHARED_SUM when it reads it as shared, and is kept as SUM with the table
+-- version in which its map is per-CPU. Every CONFIG turns that map from shared
+-- to per-CPU or back. The issue rules take the type from the version that
+-- stage 2 read, and the checks from the table itself.
+-- A SUM_LOOKUP of a shared map is a LOOKUP of one word in slice 0, in the bank
+-- of its first replica. One that enters as SHARED_SUM takes bank 0, which
+-- keeps the run within its time limit.
+function summed(request : Request) : boolean;
+begin
+  return request.valid & request.kind = SUM
+         & (FAULT = 3 | request.version = request.percpu_in);
+end;
+
+function per_cpu_now(request : Request) : boolean;
+begin
+  return request.valid & request.kind = SUM & request.percpu_in = table_version;
+end;
+
 -- BANKS OF A REQUEST
-function uses(request : Request; slice : Slice; bank : Bank) : boolean;
+function uses(request : Request; as_sum : boolean; slice : Slice; bank : Bank) : boolean;
 begin
   if !request.valid then
     return false;
@@ -51,7 +73,11 @@
   case SINGLE:
     return request.slice = slice & request.bank = bank;
   case SUM:
-    return bank = request.bank | bank = (request.bank + REPLICA_BANK_STEP) % BANKS;
+    if as_sum then
+      return bank = request.bank | bank = (request.bank + REPLICA_BANK_STEP) % BANKS;
+    else
+      return slice = 0 & bank = request.bank;
+    end;
   else
     return false;
   end;
@@ -60,14 +86,14 @@
 function shares(first : Request; second : Request) : boolean;
 begin
   return exists slice : Slice do exists bank : Bank do
-           uses(first, slice, bank) & uses(second, slice, bank)
+           uses(first, summed(first), slice, bank) & uses(second, summed(second), slice, bank)
          endexists endexists;
 end;
 
 function is_reserved(request : Request) : boolean;
 begin
   return exists slice : Slice do exists bank : Bank do
-           uses(request, slice, bank) & reserved[slice][bank]
+           uses(request, summed(request), slice, bank) & reserved[slice][bank]
          endexists endexists;
 end;
 
@@ -92,8 +118,7 @@
 
   request := head[first];
   if request.valid then
-    switch request.kind
-    case SUM:
+    if summed(request) then
       decision[first].issue := true;
     else
       decision[first].issue := FAULT = 1 | !sum_issued[first][2];
@@ -107,10 +132,12 @@
     case CONFIG:
       decision[second].issue := OLD_CONFIG_RULE = 0 & !head[first].valid
                                 & (FAULT = 1 | !sum_issued[second][2]);
-    case SUM:
-      decision[second].issue := !(decision[first].issue & head[first].kind = SUM);
     else
-      decision[second].issue := FAULT = 1 | !sum_issued[second][2];
+      if summed(request) then
+        decision[second].issue := !(decision[first].issue & summed(head[first]));
+      else
+        decision[second].issue := FAULT = 1 | !sum_issued[second][2];
+      end;
     end;
 
     if decision[second].issue then
@@ -213,7 +240,7 @@
         read_time := decision[current].defer ? 2 : 1;
         for slice : Slice do
           for bank : Bank do
-            if uses(head[current], slice, bank) then
+            if uses(head[current], per_cpu_now(head[current]), slice, bank) then
               assert read_time > last_read[slice][bank] "bank executes out of issue order";
               last_read[slice][bank] := read_time;
               if decision[current].defer then
@@ -227,14 +254,14 @@
           end;
         end;
 
-        offset := head[current].kind = SUM ? 2 : 0;
+        offset := per_cpu_now(head[current]) ? 2 : 0;
         assert !response_slot[current][offset] "two responses in one cycle of a port";
         response_slot[current][offset] := true;
       end;
     end;
     assert !config_issued | issued_count = 1 "CONFIG issues alone";
-    assert !(decision[0].issue & decision[1].issue & head[0].kind = SUM & head[1].kind = SUM)
-      "one SUM_LOOKUP per cycle";
+    assert !(decision[0].issue & decision[1].issue & per_cpu_now(head[0]) & per_cpu_now(head[1]))
+      "one summed read per cycle";
 
     -- REGISTER UPDATE
     for slice : Slice do
@@ -244,7 +271,7 @@
     end;
     for port : Port do
       sum_issued[port][2] := sum_issued[port][1];
-      sum_issued[port][1] := decision[port].issue & head[port].kind = SUM;
+      sum_issued[port][1] := decision[port].issue & summed(head[port]);
       response_slot[port][0] := response_slot[port][1];
       response_slot[port][1] := response_slot[port][2];
       response_slot[port][2] := false;
@@ -275,12 +302,16 @@
           head[port].kind := next_kind;
           head[port].version := table_version;
           head[port].wait := 0;
-          if next_kind = SINGLE | next_kind = SUM then
+          if next_kind = SINGLE | next_kind = SUM | next_kind = SHARED_SUM then
             head[port].bank := port = 0 ? bank0 : bank1;
           end;
           if next_kind = SINGLE then
             head[port].slice := port = 0 ? slice0 : slice1;
           end;
+          if next_kind = SUM | next_kind = SHARED_SUM then
+            head[port].kind := SUM;
+            head[port].percpu_in := next_kind = SUM ? table_version : !table_version;
+          end;
         end;
       else
         assert head[port].wait < WAIT_LIMIT "request starves at the issue stage";
