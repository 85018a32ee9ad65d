diff --git a/rtl/coordinate_generator.sv b/rtl/coordinate_generator.sv
index c15203e..cd713b7 100644
--- a/rtl/coordinate_generator.sv
+++ b/rtl/coordinate_generator.sv
@@ -10,6 +10,7 @@ module coordinate_generator (
   input  logic [7:0] offset_a,
   input  logic [7:0] offset_b,
   input  logic [7:0] weight,
+  input  logic [4:0] ring_down,
   output logic slice_busy,
 
   input  logic issue_ready,
@@ -22,6 +23,7 @@ module coordinate_generator (
   output logic [3:0][9:0] read_address_b,
   output logic [3:0][7:0] lane_select_a,
   output logic [3:0][7:0] lane_select_b,
+  output logic [1:0] ring_down_clear,
 
   output logic sample_valid,
   output logic sample_first,
@@ -346,6 +348,12 @@ module coordinate_generator (
     end
   end
 
+  // Ring-down compare. Even banks hold sample 2 h and odd banks sample 2 h + 1.
+  logic [1:0] inside_ring_down;
+
+  assign inside_ring_down[0] = {sample_even_half, 1'b0} < {3'd0, ring_down};
+  assign inside_ring_down[1] = {sample_odd_half, 1'b1} < {3'd0, ring_down};
+
   // READ OUTPUTS
 
   logic read_first;
@@ -356,6 +364,7 @@ module coordinate_generator (
   logic [3:0] read_fraction_line;
   logic [7:0] read_weight;
   logic [3:0][7:0] read_lane_select;
+  logic [1:0] read_ring_down;
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -377,6 +386,7 @@ module coordinate_generator (
       read_address_a <= '0;
       read_address_b <= '0;
       read_lane_select <= '0;
+      read_ring_down <= '0;
       read_position_a <= 2'd0;
       read_position_b <= 2'd0;
       read_fraction_sample <= 4'd0;
@@ -388,6 +398,7 @@ module coordinate_generator (
       read_address_a <= address_a;
       read_address_b <= address_b;
       read_lane_select <= lane_select;
+      read_ring_down <= inside_ring_down;
       read_position_a <= {line_a[0], sample[0]};
       read_position_b <= {line_b[0], sample[0]};
       read_fraction_sample <= polar_radius[3:0];
@@ -399,6 +410,7 @@ module coordinate_generator (
   // Offsets move whole lines, so both planes share their lane selects and fractions
   assign lane_select_a = read_lane_select;
   assign lane_select_b = read_lane_select;
+  assign ring_down_clear = read_ring_down;
 
   // SIDEBAND DELAY
 
diff --git a/rtl/plane_ring.sv b/rtl/plane_ring.sv
index 23b5a71..968ae42 100644
--- a/rtl/plane_ring.sv
+++ b/rtl/plane_ring.sv
@@ -18,6 +18,7 @@ module plane_ring (
   input  logic [3:0][9:0] read_address_b,
   input  logic [3:0][7:0] lane_select_a,
   input  logic [3:0][7:0] lane_select_b,
+  input  logic [1:0] ring_down_clear,
 
   output logic [11:0][7:0] bank_data
 );
@@ -54,12 +55,16 @@ module plane_ring (
 
   // LANE SELECT STAGE
 
+  // A bank inside the ring-down radius loses its lane select here, a stage
+  // ahead of the bank select, so that A_DOUT still meets only the select gates.
   logic [BANKS-1:0][7:0] lane_a;
   logic [BANKS-1:0][7:0] lane_b;
 
   always_ff @(posedge clock) begin
-    lane_a <= lane_select_a;
-    lane_b <= lane_select_b;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      lane_a[bank] <= ring_down_clear[bank % 2] ? 8'd0 : lane_select_a[bank];
+      lane_b[bank] <= ring_down_clear[bank % 2] ? 8'd0 : lane_select_b[bank];
+    end
   end
 
   // MACROS
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index dc4f538..8d29148 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -20,6 +20,7 @@ module register_file (
   output logic [15:0] config_origin,
   output logic [15:0] config_pitch,
   output logic [3:0]  config_restart,
+  output logic [4:0]  config_ring_down,
   input  logic [15:0] status_frames_accepted,
   input  logic [15:0] status_frames_rejected,
   input  logic [7:0]  status_offset,
@@ -32,7 +33,7 @@ module register_file (
   input  logic [1:0]  status_held
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5641_0100;
+  localparam logic [31:0] IDENTIFIER = 32'h5641_0101;
 
   localparam logic [3:0] INDEX_ID = 4'h0;
   localparam logic [3:0] INDEX_ORIGIN = 4'h1;
@@ -40,12 +41,13 @@ module register_file (
   localparam logic [3:0] INDEX_COMMIT = 4'h3;
   localparam logic [3:0] INDEX_COMMITTED = 4'h4;
   localparam logic [3:0] INDEX_RESTART = 4'h5;
+  localparam logic [3:0] INDEX_RING_DOWN = 4'h6;
   localparam logic [3:0] INDEX_FRAMES = 4'h8;
   localparam logic [3:0] INDEX_DRIFT = 4'h9;
   localparam logic [3:0] INDEX_SLICES = 4'hA;
   localparam logic [3:0] INDEX_FLAGS = 4'hB;
 
-  localparam int CONFIG_WIDTH = 36;
+  localparam int CONFIG_WIDTH = 41;
   localparam int STATUS_WIDTH = 98;
 
   // After its own reset each side waits this many cycles before it opens or takes a
@@ -95,11 +97,13 @@ module register_file (
   logic write_pitch;
   logic commit;
   logic restart;
+  logic write_ring_down;
 
   assign write_origin = data_write && data_mapped && (data_index == INDEX_ORIGIN) && (data_lanes != 2'b00);
   assign write_pitch = data_write && data_mapped && (data_index == INDEX_PITCH) && (data_lanes != 2'b00);
   assign commit = data_write && data_mapped && (data_index == INDEX_COMMIT) && data_lanes[0] && ahb_hwdata[0];
   assign restart = commit && ahb_hwdata[1];
+  assign write_ring_down = data_write && data_mapped && (data_index == INDEX_RING_DOWN) && data_lanes[0];
 
   // CONFIGURATION REGISTERS
   logic        origin_clock;
@@ -147,11 +151,25 @@ module register_file (
     end
   end
 
+  // RING-DOWN RADIUS
+  // Loaded through an enable rather than a clock gate, since the routed
+  // block has spare flops but no spare clock gate.
+  logic [4:0] ring_down;
+
+  always_ff @(posedge fabric_clock or negedge fabric_reset_n) begin
+    if (!fabric_reset_n) begin
+      ring_down <= '0;
+    end else if (write_ring_down) begin
+      ring_down <= ahb_hwdata[4:0];
+    end
+  end
+
   // COMMITTED GROUP
   logic        committed_clock;
   logic [15:0] committed_origin;
   logic [15:0] committed_pitch;
   logic [3:0]  committed_restart;
+  logic [4:0]  committed_ring_down;
 
   clock_gate u_committed_gate (
     .clock       (fabric_clock),
@@ -165,9 +183,11 @@ module register_file (
       committed_origin <= '0;
       committed_pitch <= '0;
       committed_restart <= '0;
+      committed_ring_down <= '0;
     end else begin
       committed_origin <= origin;
       committed_pitch <= pitch;
+      committed_ring_down <= ring_down;
       if (restart) begin
         committed_restart <= committed_restart + 4'd1;
       end
@@ -227,7 +247,7 @@ module register_file (
   );
 
   always_ff @(posedge config_transfer_clock) begin
-    config_transfer <= {committed_restart, committed_pitch, committed_origin};
+    config_transfer <= {committed_ring_down, committed_restart, committed_pitch, committed_origin};
   end
 
   // CONFIGURATION TRANSFER, CORE SIDE
@@ -265,8 +285,9 @@ module register_file (
       config_origin <= '0;
       config_pitch <= '0;
       config_restart <= '0;
+      config_ring_down <= '0;
     end else begin
-      {config_restart, config_pitch, config_origin} <= config_transfer;
+      {config_ring_down, config_restart, config_pitch, config_origin} <= config_transfer;
     end
   end
 
@@ -390,6 +411,7 @@ module register_file (
         INDEX_PITCH: ahb_hrdata = {16'd0, pitch};
         INDEX_COMMITTED: ahb_hrdata = {committed_pitch, committed_origin};
         INDEX_RESTART: ahb_hrdata = {28'd0, committed_restart};
+        INDEX_RING_DOWN: ahb_hrdata = {19'd0, committed_ring_down, 3'd0, ring_down};
         INDEX_FRAMES: ahb_hrdata = {frames_rejected, frames_accepted};
         INDEX_DRIFT: ahb_hrdata = {estimates, 2'd0, drift_lag, drift_offset};
         INDEX_SLICES: ahb_hrdata = {last_position, slices};
diff --git a/rtl/slice_sequencer.sv b/rtl/slice_sequencer.sv
index 538eccd..cb8f0b1 100644
--- a/rtl/slice_sequencer.sv
+++ b/rtl/slice_sequencer.sv
@@ -12,6 +12,7 @@ module slice_sequencer (
   input  logic [15:0] config_origin,
   input  logic [15:0] config_pitch,
   input  logic [3:0]  config_restart,
+  input  logic [4:0]  config_ring_down,
   output logic        rotate,
   output logic [1:0]  fill_plane,
   output logic [1:0]  plane_a,
@@ -19,6 +20,7 @@ module slice_sequencer (
   output logic [7:0]  offset_a,
   output logic [7:0]  offset_b,
   output logic [7:0]  weight,
+  output logic [4:0]  ring_down,
   output logic        slice_start,
   output logic [15:0] slice_position,
   output logic [15:0] status_frames_accepted,
@@ -194,6 +196,7 @@ module slice_sequencer (
       applied_origin <= '0;
       applied_pitch <= '0;
       applied_restart <= '0;
+      ring_down <= '0;
       restart_changed <= 1'b0;
       started <= 1'b0;
       next_position <= '0;
@@ -211,6 +214,7 @@ module slice_sequencer (
             applied_origin <= config_origin;
             applied_pitch <= config_pitch;
             applied_restart <= config_restart;
+            ring_down <= config_ring_down;
             restart_changed <= config_restart != applied_restart;
             state <= STATE_EVALUATE;
           end
diff --git a/rtl/volume_assembler.sv b/rtl/volume_assembler.sv
index b1a5137..cbbaaf2 100644
--- a/rtl/volume_assembler.sv
+++ b/rtl/volume_assembler.sv
@@ -115,6 +115,8 @@ module volume_assembler (
   logic [15:0] config_origin;
   logic [15:0] config_pitch;
   logic [3:0]  config_restart;
+  logic [4:0]  config_ring_down;
+  logic [4:0]  ring_down;
   logic        slice_busy;
   logic [1:0]  fill_plane;
   logic [1:0]  plane_a;
@@ -148,6 +150,7 @@ module volume_assembler (
     .config_origin          (config_origin),
     .config_pitch           (config_pitch),
     .config_restart         (config_restart),
+    .config_ring_down       (config_ring_down),
     .rotate                 (rotate),
     .fill_plane             (fill_plane),
     .plane_a                (plane_a),
@@ -155,6 +158,7 @@ module volume_assembler (
     .offset_a               (offset_a),
     .offset_b               (offset_b),
     .weight                 (weight),
+    .ring_down              (ring_down),
     .slice_start            (slice_start),
     .slice_position         (slice_position),
     .status_frames_accepted (status_frames_accepted),
@@ -179,6 +183,7 @@ module volume_assembler (
   logic [3:0][9:0] read_address_b;
   logic [3:0][7:0] lane_select_a;
   logic [3:0][7:0] lane_select_b;
+  logic [1:0]      ring_down_clear;
   logic            sample_valid;
   logic            sample_first;
   logic            sample_last;
@@ -202,6 +207,7 @@ module volume_assembler (
     .offset_a          (offset_a),
     .offset_b          (offset_b),
     .weight            (weight),
+    .ring_down         (ring_down),
     .slice_busy        (slice_busy),
     .issue_ready       (issue_ready),
     .voxel_issue       (voxel_issue),
@@ -212,6 +218,7 @@ module volume_assembler (
     .read_address_b    (read_address_b),
     .lane_select_a     (lane_select_a),
     .lane_select_b     (lane_select_b),
+    .ring_down_clear   (ring_down_clear),
     .sample_valid      (sample_valid),
     .sample_first      (sample_first),
     .sample_last       (sample_last),
@@ -246,6 +253,7 @@ module volume_assembler (
     .read_address_b     (read_address_b),
     .lane_select_a      (lane_select_a),
     .lane_select_b      (lane_select_b),
+    .ring_down_clear    (ring_down_clear),
     .bank_data          (bank_data)
   );
 
@@ -318,6 +326,7 @@ module volume_assembler (
     .config_origin          (config_origin),
     .config_pitch           (config_pitch),
     .config_restart         (config_restart),
+    .config_ring_down       (config_ring_down),
     .status_frames_accepted (status_frames_accepted),
     .status_frames_rejected (status_frames_rejected),
     .status_offset          (status_offset),
