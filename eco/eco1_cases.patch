--- a/tests/cases/layout_basic.txt
+++ b/tests/cases/layout_basic.txt
@@ -39,10 +39,12 @@
 
 # L = 100. The reset falls inside the first record's piece. The flow generator
 # drops the rest of that packet and every descriptor it still owes, so none of
-# them appears below. The reset clears the counters and the session's valid bit
-# and keeps the key. A descriptor for the session is then dropped, laid out from
-# the record offset that the flow generator still holds for it, and after a new
-# setup the session starts a record with the key installed before the reset.
+# them appears below. The reset clears the counters, the session's valid bit and
+# the handle's installed flag, and keeps the key in its bank. A descriptor for the
+# session is then dropped, laid out from the record offset that the flow
+# generator still holds for it. A setup on the handle is refused and changes
+# nothing, so the next descriptor is dropped as well. After the key is installed
+# again, a new setup starts a record.
 
 case        core_reset
 kind        layout
@@ -69,6 +71,16 @@
 
 counters    desc=0 session=1 length=0 user=0 wraps=0
 
+setup       session=4 handle=2 iv=cafebabefacedbaddecaf888 sequence=0 refused
+state       session=4 valid=0 sequence=7 offset=60 length=100
+
+descriptor  session=4 segment=22 record=100
+portion     first=100 last=121 piece=5 drop
+segment     none
+
+counters    desc=0 session=2 length=0 user=0 wraps=0
+
+key         handle=2 value=2b7e151628aed2a6abf7158809cf4f3c
 setup       session=4 handle=2 iv=cafebabefacedbaddecaf888 sequence=0
 
 descriptor  session=4 segment=122 record=100
