--- a/model/cases.py
+++ b/model/cases.py
@@ -14,7 +14,7 @@
 
 STATEMENTS = {
     "key":        ({"handle", "value"}, set()),
-    "setup":      ({"session", "handle", "iv", "sequence"}, set()),
+    "setup":      ({"session", "handle", "iv", "sequence"}, {"refused"}),
     "close":      ({"session"}, set()),
     "clear":      (set(), set()),
     "reset":      (set(), set()),
@@ -87,7 +87,7 @@
             raise CaseError(f"{where}: {name} takes no attribute {key!r}")
         if key in attributes:
             raise CaseError(f"{where}: attribute {key!r} given twice")
-        if key in ("drop", "none"):
+        if key in ("drop", "none", "refused"):
             if value:
                 raise CaseError(f"{where}: {key} is a flag")
             attributes[key] = True
--- a/model/check.py
+++ b/model/check.py
@@ -130,10 +130,13 @@
             model.key_install(attributes["handle"], attributes["value"])
         elif name == "setup":
             session = attributes["session"]
-            model.session_setup(session, attributes["handle"], attributes["iv"], attributes["sequence"])
-            history[session] = []
-            east[session] = bytearray()
-            setups[session] = attributes
+            accepted = model.session_setup(session, attributes["handle"], attributes["iv"], attributes["sequence"])
+            failures.compare(f"{where} setup accepted", accepted, not attributes.get("refused", False))
+            checked += 1
+            if accepted:
+                history[session] = []
+                east[session] = bytearray()
+                setups[session] = attributes
         elif name == "close":
             model.session_close(attributes["session"])
         elif name == "clear":
--- a/model/engine.py
+++ b/model/engine.py
@@ -260,6 +260,7 @@
     def __init__(self):
         self.keys = {}
         self.hash_keys = {}
+        self.installed = set()
         self.sessions = [Session() for _ in range(SESSIONS)]
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
@@ -268,9 +269,14 @@
     def key_install(self, handle, key):
         self.keys[handle] = bytes(key)
         self.hash_keys[handle] = aes128.encrypt(key, bytes(16))
+        self.installed.add(handle)
 
     def session_setup(self, session, handle, static_iv, sequence):
+        """False, with no action, unless the handle was installed after the last core reset."""
+        if handle not in self.installed:
+            return False
         self.sessions[session] = Session(True, handle, bytes(static_iv), sequence % SEQUENCE_MODULO)
+        return True
 
     def session_close(self, session):
         self.sessions[session].valid = False
@@ -279,15 +285,16 @@
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
     def core_reset(self):
-        """rst_n: every session becomes invalid and the counters clear, keys are kept.
+        """rst_n: every session becomes invalid, the counters clear and every handle must be
+        installed again before a setup uses it. The banks keep their keys.
 
         The flow generator discards the descriptors and packets it still owes, so the caller
-        starts a new west stream. A key install that the reset cuts leaves the old key and
-        hash subkey or the new pair, which the caller models by calling key_install or not.
+        starts a new west stream.
         """
         for state in self.sessions:
             state.valid = False
             state.context = None
+        self.installed.clear()
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
 
     def session_read(self, session):
