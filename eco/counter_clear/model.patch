--- a/model/pra_ref_pkg.sv
+++ b/model/pra_ref_pkg.sv
@@ -347,9 +347,15 @@
       return is_config(addr) || is_counter(addr);
     endfunction
 
+    // Counters that a write of any data clears, in every state of the slice
+    function bit is_event_counter(bit [7:0] addr);
+      return addr >= REG_GRANTS && addr <= REG_REJECTS;
+    endfunction
+
     // Status of a write; busy means an enable sequence or a clear runs
     function bit [7:0] write_status(bit [7:0] addr, bit [31:0] data, bit busy);
       if (!exists(addr)) return RING_NO_REG;
+      if (is_event_counter(addr)) return RING_DONE;
       if (is_counter(addr)) return RING_REFUSED;
       if (addr == REG_CTRL) begin
         if (!busy && data[0] && !enable && !range_valid()) return RING_REFUSED;
@@ -359,8 +365,10 @@
       return RING_DONE;
     endfunction
 
-    // Accepted writes of the configuration registers; CTRL is handled by the caller
+    // Accepted writes of the configuration registers; CTRL is handled by the
+    // caller, and a counter clear is not a change of the configuration
     function void apply_write(bit [7:0] addr, bit [31:0] data);
+      if (is_event_counter(addr)) return;
       case (addr)
         REG_PORT_BASE:   base   = data[11:0];
         REG_PORT_BLOCKS: blocks = data[12:0];
