--- a/tests/cases/registers/check.hex
+++ b/tests/cases/registers/check.hex
@@ -10,6 +10,7 @@
 200100000005
 20020000273B
 200300010002
+200600000001
 2200554E0229
 220100004C4C
 220200000119
--- a/tests/cases/registers/setup.hex
+++ b/tests/cases/registers/setup.hex
@@ -1,4 +1,5 @@
 200300010002
+200600000001
 200000000000
 200100000004
 20020000222C
@@ -14,7 +15,7 @@
 1FFFFFFFFFFF
 200300010002
 200100000004
-200600000000
+200600000001
 20FF00000000
 210000000000
 21FF00000000
