--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -247,6 +247,13 @@
 STATUS.KIND. When a set holds two records for the same lane or channel, the
 later one wins.
 
+In pic, pic6, pic6_eco1, pic140 and picb, DROPPED wraps from 0xFFFF to 0. In
+picb ECO 1 (configuration picb_eco1) it saturates instead. It stops at 0xFFFF
+and stays there until rst_n clears it, and later records are still accepted
+and dropped as above. A host that reads DROPPED seldom cannot tell a wrapped
+count from a small one, but a count of 0xFFFF shows that at least 65,535
+records were dropped since rst_n.
+
 Holding and pairing
 ~~~~~~~~~~~~~~~~~~~
 
@@ -356,7 +363,7 @@
      - DROPPED
      - RO
      - 0x0000_0000
-     - [15:0] dropped records, wraps
+     - [15:0] dropped records, wraps (saturates at 0xFFFF in picb ECO 1)
    * - 0x005
      - BLOCKS
      - RO
