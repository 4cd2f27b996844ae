Release 1.1: a ring write to GRANTS, REFUSALS, RELEASES, RELEASES_NOT_FOUND,
HOLDS or REJECTS clears that counter and answers done with data 0. Applied
with patch -p1 to a copy of the release 1.0 RTL (make counter-clear-rtl).

--- a/rtl/pra_config.v
+++ b/rtl/pra_config.v
@@ -138,13 +138,14 @@
 wire        range_valid   = (port_blocks != 13'd0) & (range_end <= PORT_BLOCK_LIMIT);
 
 wire        ctrl_refused  = ring_wdata[0] & ~enable & ~sequence_busy & ~range_valid;
-wire        refused       = ring_write & ((select_locked & locked) | select_counter | select_occupancy | (select_ctrl & ctrl_refused));
+wire        refused       = ring_write & ((select_locked & locked) | select_occupancy | (select_ctrl & ctrl_refused));
 
 wire        ctrl_write    = write_access & select_ctrl & ~ctrl_refused;
 wire        disable_write = ctrl_write & ~ring_wdata[0];
 wire        enable_start  = ctrl_write & ring_wdata[0] & ~enable & ~sequence_busy;
 wire        reset_clear   = ctrl_write & ring_wdata[2];
 
+wire        counter_write     = write_access & select_counter;
 wire        port_base_write   = write_access & select_port_base & ~locked;
 wire        port_blocks_write = write_access & select_port_blocks & ~locked;
 wire        key_lo_write      = write_access & select_key_lo & ~locked;
@@ -354,6 +355,17 @@
 reg [31:0] holds;
 reg [31:0] rejects;
 
+// A ring write clears its counter, and the events of the same cycle are
+// counted after the clear. The clear selects the increment alone rather
+// than masking the count ahead of the adder, because the address comes
+// from the ring side and has only one core period to reach the counters.
+wire clear_grants             = counter_write & (ring_addr == ADDR_GRANTS);
+wire clear_refusals           = counter_write & (ring_addr == ADDR_REFUSALS);
+wire clear_releases           = counter_write & (ring_addr == ADDR_RELEASES);
+wire clear_releases_not_found = counter_write & (ring_addr == ADDR_RELEASES_NOT_FOUND);
+wire clear_holds              = counter_write & (ring_addr == ADDR_HOLDS);
+wire clear_rejects            = counter_write & (ring_addr == ADDR_REJECTS);
+
 wire [1:0] granted_count   = {1'b0, granted_events[0]} + {1'b0, granted_events[1]};
 wire [1:0] refused_count   = {1'b0, refused_events[0]} + {1'b0, refused_events[1]};
 wire [1:0] released_count  = {1'b0, released_events[0]} + {1'b0, released_events[1]};
@@ -369,12 +381,12 @@
         holds              <= 32'd0;
         rejects            <= 32'd0;
     end else begin
-        grants             <= grants + {30'd0, granted_count};
-        refusals           <= refusals + {30'd0, refused_count};
-        releases           <= releases + {30'd0, released_count};
-        releases_not_found <= releases_not_found + {30'd0, not_found_count};
-        holds              <= holds + {31'd0, hold_event};
-        rejects            <= rejects + {30'd0, rejected_count};
+        grants             <= clear_grants ? {30'd0, granted_count} : grants + {30'd0, granted_count};
+        refusals           <= clear_refusals ? {30'd0, refused_count} : refusals + {30'd0, refused_count};
+        releases           <= clear_releases ? {30'd0, released_count} : releases + {30'd0, released_count};
+        releases_not_found <= clear_releases_not_found ? {30'd0, not_found_count} : releases_not_found + {30'd0, not_found_count};
+        holds              <= clear_holds ? {31'd0, hold_event} : holds + {31'd0, hold_event};
+        rejects            <= clear_rejects ? {30'd0, rejected_count} : rejects + {30'd0, rejected_count};
     end
 end
 
