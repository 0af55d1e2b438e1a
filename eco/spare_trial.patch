--- a/rtl/csr_axil.sv
+++ b/rtl/csr_axil.sv
@@ -315,7 +315,7 @@
     case (read_address)
       ADDR_ID:             read_value = ID_VALUE;
       ADDR_CONTROL:        read_value = {16'd0, channel_pause, 7'd0, pause};
-      ADDR_STATUS:         read_value = {30'd0, idle, sweep_busy};
+      ADDR_STATUS:         read_value = {30'd0, idle && !sweep_busy, sweep_busy};
       ADDR_ERROR:          read_value = {29'd0, error};
       ADDR_SPURIOUS_INFO:  read_value = {error[0], 14'd0, spurious_info};
       ADDR_ISSUED:         read_value = count_issued;
