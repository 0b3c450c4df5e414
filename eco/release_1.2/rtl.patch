--- a/rtl/pamplonita.sv
+++ b/rtl/pamplonita.sv
@@ -106,6 +106,8 @@
   logic         slow_stray;
   logic [9:0]   atom_count;
   logic [15:0]  step_count;
+  logic         leave_flit;
+  logic         arrival_write;
   logic         command_run;
   logic         command_load;
   logic         command_unload;
@@ -130,6 +132,8 @@
     .activity(activity),
     .overflow(overflow),
     .stray({slow_stray, fast_stray}),
+    .leave(leave_flit),
+    .arrive(arrival_write),
     .atom_count(atom_count),
     .step_count(step_count),
     .command_run(command_run),
@@ -526,6 +530,10 @@
     .mig_in_credit(mig_in_credit)
   );
 
+  // Migration events for the counts: an atom flit on the output port, and an arrival's state write
+  assign leave_flit = mig_out_valid && !mig_out_data[200];
+  assign arrival_write = in_state_ce != 2'b00;
+
   // State SRAM ports. The lanes own both banks while a pass is active and the
   // migration units use them otherwise; the sequencer never runs the two together,
   // and migrate_in places nothing before migrate_out has read its last atom.
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -19,6 +19,8 @@
   input  logic [1:0]   activity,
   input  logic         overflow,
   input  logic [1:0]   stray,
+  input  logic         leave,
+  input  logic         arrive,
   input  logic [9:0]   atom_count,
   input  logic [15:0]  step_count,
   output logic         command_run,
@@ -38,6 +40,8 @@
   localparam logic [6:0] ADDRESS_STRAY_COUNT = 7'h05;
   localparam logic [6:0] ADDRESS_ATOM_COUNT = 7'h06;
   localparam logic [6:0] ADDRESS_STEP_COUNT = 7'h07;
+  localparam logic [6:0] ADDRESS_LEAVE_COUNT = 7'h0e;
+  localparam logic [6:0] ADDRESS_ARRIVE_COUNT = 7'h0f;
   localparam logic [15:0] ID_VALUE = 16'h5049;
 
   // Handshake synchronisers
@@ -185,6 +189,30 @@
     end
   end
 
+  // Migration counts, wrapping; a clear drops the count before this cycle's event
+  logic [15:0] leave_count;
+  logic [15:0] arrive_count;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      leave_count <= 16'd0;
+    end else if (write_accepted && access_address == ADDRESS_LEAVE_COUNT) begin
+      leave_count <= {15'd0, leave};
+    end else begin
+      leave_count <= leave_count + {15'd0, leave};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      arrive_count <= 16'd0;
+    end else if (write_accepted && access_address == ADDRESS_ARRIVE_COUNT) begin
+      arrive_count <= {15'd0, arrive};
+    end else begin
+      arrive_count <= arrive_count + {15'd0, arrive};
+    end
+  end
+
   // Read data, held until the next access
   logic [15:0] read_value;
 
@@ -198,6 +226,8 @@
       ADDRESS_STRAY_COUNT: read_value = stray_count;
       ADDRESS_ATOM_COUNT: read_value = {6'd0, atom_count};
       ADDRESS_STEP_COUNT: read_value = step_count;
+      ADDRESS_LEAVE_COUNT: read_value = leave_count;
+      ADDRESS_ARRIVE_COUNT: read_value = arrive_count;
       default: begin
         if (access_address >= 7'h08 && access_address <= 7'h0d) begin
           read_value = bounds[16 * access_address[2:0] +: 16];
