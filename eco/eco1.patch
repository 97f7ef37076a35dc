--- a/model/mts_model.py
+++ b/model/mts_model.py
@@ -182,7 +182,14 @@
     return rows
 
 
+def chunk_fault_row(rows):
+    """Row 1,023 with chunk_fault set when any row of the chunk has a fault."""
+    faulty = any(row_field(row, "raw_fault") or row_field(row, "order_fault") for row in rows)
+    return rows[:-1] + [rows[-1] | (int(faulty) << 133)]
+
+
 def egress_beats(rows):
+    rows = chunk_fault_row(rows)
     beats = []
     for beat_index in range(BEATS_PER_CHUNK):
         data = 0
@@ -200,6 +207,7 @@
         "raw_fault": (130, 1),
         "order_fault": (131, 1),
         "first": (132, 1),
+        "chunk_fault": (133, 1),
     }
     low, width = fields[name]
     return (row >> low) & ((1 << width) - 1)
--- a/rtl/mts_egress.v
+++ b/rtl/mts_egress.v
@@ -68,9 +68,25 @@
     end
   end
 
+  // Chunk fault flag
+  // fault_seen holds the faults of the chunk's beats ahead of the one in the
+  // output register and loads with that register. The first row of a chunk
+  // masks it, so it needs no beat count and no reset: a chunk that a core
+  // reset abandons leaves nothing behind.
+  reg fault_seen;
+
+  wire beat_faults = |{output_beat[611:610], output_beat[451:450], output_beat[291:290], output_beat[131:130]};
+  wire chunk_faults = beat_faults | (fault_seen & ~output_beat[132]);
+
+  always @(posedge clk) begin
+    if (output_load) begin
+      fault_seen <= chunk_faults;
+    end
+  end
+
   // Outputs
   assign m_axis_tvalid = output_full & reset_n;
-  assign m_axis_tdata = output_beat[639:0];
+  assign m_axis_tdata = {output_beat[639:614], output_beat[640] & chunk_faults, output_beat[612:0]};
   assign m_axis_tlast = output_beat[640];
   assign skid_busy = skid_full[0];
 
