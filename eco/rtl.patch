--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -111,7 +111,7 @@
    15 to 0       number of the block that this word closes, from 0 after a core reset
    31 to 16      data words dropped at the output since the previous state word that was written
    47 to 32      state words lost since the previous state word that was written
-   63 to 48      input drop count when the block's last word was read (running, modulo 2^16)
+   63 to 48      input drop count when the block's last word was read (running, stops at 0xFFFF)
    79 to 64      core cycle at which the block's last word was read from the input FIFO
    95 to 80      core cycle at which that word reached the output write stage
    103 to 96     decision history after the block's last word (bit 0 is the last decision)
@@ -186,7 +186,7 @@
    =======  ===============  ====  ===========  ==================================================
    Address  Name             Type  Reset        Fields
    =======  ===============  ====  ===========  ==================================================
-   0x00     ``ID``           RO    0xDFE0_0N01  N is SPECULATED_TAPS in bits 11 to 8, bits 7 to 0
+   0x00     ``ID``           RO    0xDFE0_0N02  N is SPECULATED_TAPS in bits 11 to 8, bits 7 to 0
                                                 are the revision, set by metal
    0x01     ``CONTROL``      RW    0x0000_0113  0 tap adaptation on, 1 level adaptation on,
                                                 7:4 tap step, 11:8 level step, in input LSB
@@ -194,7 +194,8 @@
    0x03     ``CTLE_COEF``    RW    0x0000_4000  7:0 a, 15:8 b0, 23:16 b1 (last written set)
    0x04     ``CTLE_ACTIVE``  RO    0x0000_4000  7:0 a, 15:8 b0, 23:16 b1 in force at the input of the datapath
    0x05     ``DATA_LEVEL``   RW    0x0000_0080  9:0 data level, unsigned
-   0x06     ``DROPS``        RO    0x0000_0000  15:0 input drop count, 31:16 output drop count, both modulo 2^16
+   0x06     ``DROPS``        RO    0x0000_0000  15:0 input drop count, 31:16 output drop count,
+                                                each stops at 0xFFFF
    0x07     ``BLOCKS``       RO    0x0000_0000  15:0 number of the block being read
    0x08+k   ``TAP`` k+1      RW    0x0000_0000  8:0 tap c(k+1), signed, bits 31:9 read 0
    =======  ===============  ====  ===========  ==================================================
@@ -202,7 +203,11 @@
 Unused bits read 0. The coefficient formats are those of the specification,
 section 3.1.
 
-The revision in bits 7 to 0 of ``ID`` is 0x01. Each of its bits is driven by
+Each drop count in ``DROPS`` stops at 0xFFFF instead of wrapping, and stays
+there until the core reset clears it. Bits 63 to 48 of the state word carry
+the same input drop count and stop with it.
+
+The revision in bits 7 to 0 of ``ID`` is 0x02. Each of its bits is driven by
 one of a pair of tie cells, a high and a low one, so that a later revision
 can be set by a change of the metal layers alone. The other bits of ``ID`` are
 fixed.
@@ -261,7 +266,7 @@
    =================  ======  =============  ============================================
    Instruction        Code    Data register  Content
    =================  ======  =============  ============================================
-   ``IDCODE``         0b0001  32 bits        0x1DFE_0001, version in bits 31 to 28,
+   ``IDCODE``         0b0001  32 bits        0x2DFE_0001, version in bits 31 to 28,
                                              set by metal
    ``MBIST_CONTROL``  0b1000  1 bit          1 at Update-DR starts the memory BIST
    ``MBIST_STATUS``   0b1001  10 bits        0 done, 1 any fail, 9:2 fail of macro 7 to 0
@@ -271,7 +276,7 @@
 Codes not listed select ``BYPASS``. Macros 0 to 2 are the input FIFO's, 3 to 7
 the output FIFO's.
 
-The version in bits 31 to 28 of the IDCODE is 1. Like the revision in ``ID``
+The version in bits 31 to 28 of the IDCODE is 2. Like the revision in ``ID``
 (section 4), each of its bits comes from a pair of tie cells and can be
 changed on the metal layers alone. The other bits of the IDCODE are fixed.
 
--- a/rtl/input_buffer.sv
+++ b/rtl/input_buffer.sv
@@ -105,7 +105,8 @@
     end
   end
 
-  // input drop count
+  // The input drop count stops at all ones in its own domain, so that its
+  // Gray code still changes one bit at a time into the core domain.
   assign drop          = (capture_valid && (full || bist_hold_dig)) || blocked_valid;
   assign drop_bin_next = drop_bin + 16'd1;
 
@@ -113,7 +114,7 @@
     if (!core_dig_rst_sync_n) begin
       drop_bin  <= '0;
       drop_gray <= '0;
-    end else if (drop) begin
+    end else if (drop && drop_bin != 16'hFFFF) begin
       drop_bin  <= drop_bin_next;
       drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
     end
--- a/rtl/output_buffer.sv
+++ b/rtl/output_buffer.sv
@@ -172,7 +172,7 @@
       end else if (data_drop) begin
         drops_open <= drops_open + 16'd1;
       end
-      if (data_drop) begin
+      if (data_drop && output_drops != 16'hFFFF) begin
         output_drops <= output_drops + 16'd1;
       end
     end
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -52,7 +52,7 @@
   localparam logic [7:0]  ADDRESS_TAP         = 8'h08;
 
   localparam logic [23:0] ID_FIXED            = 24'hDFE000 | 24'(SPECULATED_TAPS);
-  localparam logic [7:0]  ID_REVISION         = 8'h01;
+  localparam logic [7:0]  ID_REVISION         = 8'h02;
   localparam logic [9:0]  CONTROL_RESET       = 10'b0001_0001_11;
   localparam logic [23:0] COEF_RESET          = 24'h00_40_00;
 
--- a/rtl/test_access_port.sv
+++ b/rtl/test_access_port.sv
@@ -24,7 +24,7 @@
   localparam logic [3:0]  MBIST_CONTROL  = 4'b1000;
   localparam logic [3:0]  MBIST_STATUS   = 4'b1001;
   localparam logic [27:0] IDCODE_FIXED   = 28'hDFE_0001;
-  localparam logic [3:0]  IDCODE_VERSION = 4'h1;
+  localparam logic [3:0]  IDCODE_VERSION = 4'h2;
 
   typedef enum logic [3:0] {
     TEST_LOGIC_RESET = 4'h0,
