--- a/model/galeforce_model.py
+++ b/model/galeforce_model.py
@@ -18,6 +18,7 @@
 ADDRESS_VERSION = 0x003
 ADDRESS_OVERFLOW_COUNT = 0x004
 ADDRESS_FORMAT_ERROR_COUNT = 0x005
+ADDRESS_REVISION = 0x006
 ADDRESS_DESCRIPTOR_BASE = 0x200
 ADDRESS_MASK_BASE = 0x400
 ADDRESS_END = 0x1000
@@ -30,6 +31,8 @@
 
 CHARACTERS_RESET = 0x0000222C
 VERSION_BASE = 0x00010000
+# metal revision of release 1.4.1
+REVISION_VALUE = 1
 
 MAXIMUM_FIELD_LENGTH = 40
 COLUMNS = 256
@@ -373,6 +376,8 @@
             return self.overflow_count
         if address == ADDRESS_FORMAT_ERROR_COUNT:
             return self.format_error_count
+        if address == ADDRESS_REVISION:
+            return REVISION_VALUE
         if ADDRESS_DESCRIPTOR_BASE <= address < ADDRESS_MASK_BASE:
             column = (address - ADDRESS_DESCRIPTOR_BASE) >> 1
             if column not in self.descriptors:
@@ -389,7 +394,7 @@
         return {"CONTROL": self.control, "STATUS": self.status_word(),
                 "CHARACTERS": self.characters, "VERSION": VERSION_BASE | self.lanes,
                 "OVERFLOW_COUNT": self.overflow_count,
-                "FORMAT_ERROR_COUNT": self.format_error_count}
+                "FORMAT_ERROR_COUNT": self.format_error_count, "REVISION": REVISION_VALUE}
 
     def count_overflow(self):
         self.overflow_count = min(self.overflow_count + 1, WORD_MASK)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,7 +39,7 @@
 
 import galeforce_model as model
 from galeforce_model import (ADDRESS_CHARACTERS, ADDRESS_CONTROL, ADDRESS_FORMAT_ERROR_COUNT,
-                             ADDRESS_OVERFLOW_COUNT, ADDRESS_STATUS, ADDRESS_VERSION,
+                             ADDRESS_OVERFLOW_COUNT, ADDRESS_REVISION, ADDRESS_STATUS, ADDRESS_VERSION,
                              STATUS_FORMAT_ERROR, STATUS_NULL, STATUS_OVERFLOW, STATUS_ROUNDED,
                              TYPE_DECIMAL, TYPE_RESERVED, TYPE_SKIP, TYPE_TIMESTAMP,
                              descriptor, descriptor_writes, format_mask, mask_writes)
@@ -760,6 +760,7 @@
 def registers_case():
     case = Case("registers")
     case.read(ADDRESS_VERSION)
+    case.read(ADDRESS_REVISION)
     case.read(ADDRESS_CONTROL)
     case.read(ADDRESS_STATUS)
     case.read(ADDRESS_CHARACTERS)
@@ -767,9 +768,9 @@
     case.read(ADDRESS_FORMAT_ERROR_COUNT)
 
     # read-only and unused addresses
-    for address in (ADDRESS_VERSION, ADDRESS_STATUS, 0x006, 0x0FF, 0x1FF, 0x800, 0xABC, 0xFFF):
+    for address in (ADDRESS_VERSION, ADDRESS_STATUS, ADDRESS_REVISION, 0x0FF, 0x1FF, 0x800, 0xABC, 0xFFF):
         case.write(address, 0xFFFFFFFF)
-    for address in (ADDRESS_VERSION, ADDRESS_STATUS, 0x006, 0x0FF, 0x100, 0x1FF, 0x800, 0xABC, 0xFFF):
+    for address in (ADDRESS_VERSION, ADDRESS_STATUS, ADDRESS_REVISION, 0x0FF, 0x100, 0x1FF, 0x800, 0xABC, 0xFFF):
         case.read(address)
 
     case.write(ADDRESS_CHARACTERS, 0x0000273B)
@@ -835,7 +836,7 @@
     case.check.append((READ, ADDRESS_FORMAT_ERROR_COUNT, None))
     case.check.append((WRITE, ADDRESS_FORMAT_ERROR_COUNT, 0))
     case.check_counters()
-    for address in (ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_CHARACTERS, ADDRESS_VERSION):
+    for address in (ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_CHARACTERS, ADDRESS_VERSION, ADDRESS_REVISION):
         case.check.append((READ, address, None))
     case.check_tables([0, 1, 5, 255], [2])
     return case
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -135,6 +135,15 @@
         block.write(model.ADDRESS_FORMAT_ERROR_COUNT, 0x1234)
         self.assertEqual(block.read(model.ADDRESS_FORMAT_ERROR_COUNT), 0)
 
+    def test_revision(self):
+        block = model.Block()
+        self.assertEqual(block.read(model.ADDRESS_REVISION), 1)
+        block.write(model.ADDRESS_REVISION, 0xFFFFFFFE)
+        self.assertEqual(block.read(model.ADDRESS_REVISION), 1)
+        self.assertEqual(block.read(model.ADDRESS_VERSION), 0x00010002)
+        self.assertEqual(block.registers()["REVISION"], 1)
+        self.assertEqual(block.registers()["VERSION"], 0x00010002)
+
 
 if __name__ == "__main__":
     unittest.main()
