--- a/signoff/rdu_part.toml
+++ b/signoff/rdu_part.toml
@@ -148,3 +148,14 @@
 what   = "unread_input"
 names  = ["credit_in[9]", "credit_in[10]", "credit_in[11]"]
 reason = "the credit bus shifts one lane a hop westwards, so the partition reads all but the last lane of credit_in; the top ties the last partition's lane"
+
+# ------------------------------------------------------------------------------
+# Frozen against the base revision
+# ------------------------------------------------------------------------------
+
+# The final revision is placed in the base revision's outline and pins. The
+# start is the base's final database, two folders above this copy
+# (build/eco/src).
+[frozen]
+start = "../../flow/rdu_part/final.odb"
+keep  = ["pins", "pin_order", "outline"]
--- a/signoff/tulcea_rdu.toml
+++ b/signoff/tulcea_rdu.toml
@@ -650,3 +650,14 @@
 from   = ["link_rst_n", "ring_rst_n"]
 to     = ["u_part*.link_rst_n", "u_part*.ring_rst_n"]
 reason = "each partition synchronizes both resets in its own reset synchronizers, judged by the partition's own crossings check"
+
+# ------------------------------------------------------------------------------
+# Frozen against the base revision
+# ------------------------------------------------------------------------------
+
+# The final revision is placed in the base revision's outline and pins. The
+# start is the base's final database, two folders above this copy
+# (build/eco/src).
+[frozen]
+start = "../../flow/tulcea_rdu/final.odb"
+keep  = ["pins", "pin_order", "outline"]
