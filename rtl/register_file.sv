// AHB-Lite registers with the configuration and status transfers between the clocks.
module register_file (
  input  logic        fabric_clock,
  input  logic        fabric_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        core_registered_reset_n,   // assertion registered on core_clock
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,   // NONSEQ and SEQ are served alike
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,   // no writable field above bit 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic [15:0] config_origin,
  output logic [15:0] config_pitch,
  output logic        config_restart,   // one cycle: the snapshot just taken carries a restart
  input  logic [15:0] status_frames_accepted,
  input  logic [15:0] status_frames_rejected,
  input  logic [7:0]  status_offset,
  input  logic [5:0]  status_lag,
  input  logic [15:0] status_estimates,
  input  logic [15:0] status_slices,
  input  logic [15:0] status_last_position,
  input  logic        status_empty_pair,
  input  logic        status_rendering,
  input  logic [1:0]  status_held
);

  localparam logic [31:0] IDENTIFIER = 32'h5641_0100;

  localparam logic [3:0] INDEX_ID = 4'h0;
  localparam logic [3:0] INDEX_ORIGIN = 4'h1;
  localparam logic [3:0] INDEX_PITCH = 4'h2;
  localparam logic [3:0] INDEX_COMMIT = 4'h3;
  localparam logic [3:0] INDEX_COMMITTED = 4'h4;
  localparam logic [3:0] INDEX_RESTART = 4'h5;
  localparam logic [3:0] INDEX_FRAMES = 4'h8;
  localparam logic [3:0] INDEX_DRIFT = 4'h9;
  localparam logic [3:0] INDEX_SLICES = 4'hA;
  localparam logic [3:0] INDEX_FLAGS = 4'hB;

  localparam int CONFIG_WIDTH = 34;
  localparam int STATUS_WIDTH = 98;

  // After its own reset each side waits this many cycles before it opens or takes a
  // request, so its synchronizers show the far side's real toggle and not their reset value.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // FABRIC RESET, ASSERTION REGISTERED
  // A transfer register must never load from a group that a reset is clearing.
  // Every fabric register here but the read strobe is cleared by a reset whose
  // assertion is registered at a fabric_clock edge, so the committed group, the
  // settle count and the request clear in one timed cycle with the load enable.
  // The release is not delayed, so an access in the first cycle after it is
  // taken. The read strobe stays on the port's reset, so that the read data is
  // quiet from the assertion on.
  logic fabric_reset_seen;
  logic fabric_registered_reset_n;

  always_ff @(posedge fabric_clock) begin
    fabric_reset_seen <= !fabric_reset_n;
  end

  assign fabric_registered_reset_n = scan_mode ? fabric_reset_n : (fabric_reset_n || !fabric_reset_seen);

  // ADDRESS PHASE
  logic       access;
  logic [1:0] access_lanes;
  logic       data_write;
  logic       data_read;
  logic       data_mapped;
  logic [3:0] data_index;
  logic [1:0] data_lanes;

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];

  // Only byte lanes 0 and 1 hold writable bits
  always_comb begin
    case (ahb_hsize)
      3'd0: access_lanes = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
      3'd1: access_lanes = {2{!ahb_haddr[1]}};
      default: access_lanes = 2'b11;
    endcase
  end

  always_ff @(posedge fabric_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      data_read <= 1'b0;
    end else begin
      data_read <= access && !ahb_hwrite;
    end
  end

  always_ff @(posedge fabric_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      data_write <= 1'b0;
      data_mapped <= 1'b0;
      data_index <= '0;
      data_lanes <= '0;
    end else begin
      data_write <= access && ahb_hwrite;
      if (access) begin
        data_mapped <= (ahb_haddr[11:6] == 6'd0);
        data_index <= ahb_haddr[5:2];
        data_lanes <= access_lanes;
      end
    end
  end

  // DATA PHASE STROBES
  logic write_origin;
  logic write_pitch;
  logic commit;
  logic restart;

  assign write_origin = data_write && data_mapped && (data_index == INDEX_ORIGIN) && (data_lanes != 2'b00);
  assign write_pitch = data_write && data_mapped && (data_index == INDEX_PITCH) && (data_lanes != 2'b00);
  assign commit = data_write && data_mapped && (data_index == INDEX_COMMIT) && data_lanes[0] && ahb_hwdata[0];
  assign restart = commit && ahb_hwdata[1];

  // CONFIGURATION REGISTERS
  logic        origin_clock;
  logic        pitch_clock;
  logic [15:0] origin;
  logic [15:0] pitch;

  clock_gate u_origin_gate (
    .clock       (fabric_clock),
    .enable      (write_origin),
    .test_enable (scan_enable),
    .gated_clock (origin_clock)
  );

  always_ff @(posedge origin_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      origin <= '0;
    end else begin
      if (data_lanes[0]) begin
        origin[7:0] <= ahb_hwdata[7:0];
      end
      if (data_lanes[1]) begin
        origin[15:8] <= ahb_hwdata[15:8];
      end
    end
  end

  clock_gate u_pitch_gate (
    .clock       (fabric_clock),
    .enable      (write_pitch),
    .test_enable (scan_enable),
    .gated_clock (pitch_clock)
  );

  always_ff @(posedge pitch_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      pitch <= '0;
    end else begin
      if (data_lanes[0]) begin
        pitch[7:0] <= ahb_hwdata[7:0];
      end
      if (data_lanes[1]) begin
        pitch[15:8] <= ahb_hwdata[15:8];
      end
    end
  end

  // COMMITTED GROUP
  logic        committed_clock;
  logic [15:0] committed_origin;
  logic [15:0] committed_pitch;
  logic [3:0]  committed_restart;

  clock_gate u_committed_gate (
    .clock       (fabric_clock),
    .enable      (commit),
    .test_enable (scan_enable),
    .gated_clock (committed_clock)
  );

  always_ff @(posedge committed_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      committed_origin <= '0;
      committed_pitch <= '0;
      committed_restart <= '0;
    end else begin
      committed_origin <= origin;
      committed_pitch <= pitch;
      if (restart) begin
        committed_restart <= committed_restart + 4'd1;
      end
    end
  end

  // FABRIC SETTLE COUNT
  logic [2:0] fabric_settle;
  logic       fabric_settled;

  assign fabric_settled = (fabric_settle == SETTLE_CYCLES);

  always_ff @(posedge fabric_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      fabric_settle <= '0;
    end else if (!fabric_settled) begin
      fabric_settle <= fabric_settle + 3'd1;
    end
  end

  // CORE SETTLE COUNT
  logic [2:0] core_settle;
  logic       core_settled;

  assign core_settled = (core_settle == SETTLE_CYCLES);

  always_ff @(posedge core_clock or negedge core_registered_reset_n) begin
    if (!core_registered_reset_n) begin
      core_settle <= '0;
    end else if (!core_settled) begin
      core_settle <= core_settle + 3'd1;
    end
  end

  // CONFIGURATION TRANSFER, FABRIC SIDE
  logic                    config_request;
  logic                    config_acknowledge_synced;
  logic                    config_load;
  logic                    config_transfer_clock;
  logic [CONFIG_WIDTH-1:0] config_transfer;   // no reset, still while a request is open

  assign config_load = fabric_settled && (config_request == config_acknowledge_synced);

  always_ff @(posedge fabric_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= !config_request;
    end
  end

  // A restart committed since the transfer register last loaded. The core sees
  // every restart this way, however many are committed between two loads.
  logic restart_pending;

  always_ff @(posedge fabric_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      restart_pending <= 1'b0;
    end else if (restart) begin
      restart_pending <= 1'b1;
    end else if (config_load) begin
      restart_pending <= 1'b0;
    end
  end

  clock_gate u_config_transfer_gate (
    .clock       (fabric_clock),
    .enable      (config_load),
    .test_enable (scan_enable),
    .gated_clock (config_transfer_clock)
  );

  always_ff @(posedge config_transfer_clock) begin
    config_transfer <= {!config_request, restart_pending, committed_pitch, committed_origin};
  end

  // CONFIGURATION TRANSFER, CORE SIDE
  logic config_request_synced;
  logic config_acknowledge;
  logic config_capture;
  logic config_capture_clock;
  logic config_captured;
  logic config_restart_flag;
  logic config_tag;

  sync_bit u_config_request_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  assign config_capture = core_settled && (config_request_synced != config_acknowledge);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_acknowledge <= 1'b0;
    end else if (config_capture) begin
      config_acknowledge <= config_request_synced;
    end
  end

  clock_gate u_config_capture_gate (
    .clock       (core_clock),
    .enable      (config_capture),
    .test_enable (scan_enable),
    .gated_clock (config_capture_clock)
  );

  always_ff @(posedge config_capture_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_origin <= '0;
      config_pitch <= '0;
      config_restart_flag <= 1'b0;
      config_tag <= 1'b0;
    end else begin
      {config_tag, config_restart_flag, config_pitch, config_origin} <= config_transfer;
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_captured <= 1'b0;
    end else begin
      config_captured <= config_capture;
    end
  end

  // The tag is the request that came with the load. A fabric reset drops the
  // request with no load, and the transfer taken again then counts no restart.
  assign config_restart = config_captured && config_restart_flag && (config_tag == config_acknowledge);

  sync_bit u_config_acknowledge_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_registered_reset_n),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_synced)
  );

  // STATUS TRANSFER, CORE SIDE
  logic                    status_request;
  logic                    status_acknowledge_synced;
  logic                    status_load;
  logic                    status_transfer_clock;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic [STATUS_WIDTH-1:0] status_transfer;   // no reset, still while a request is open

  assign status_snapshot = {
    status_held,
    status_rendering,
    status_empty_pair,
    status_last_position,
    status_slices,
    status_estimates,
    status_lag,
    status_offset,
    status_frames_rejected,
    status_frames_accepted
  };

  assign status_load = core_settled && (status_request == status_acknowledge_synced);

  always_ff @(posedge core_clock or negedge core_registered_reset_n) begin
    if (!core_registered_reset_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= !status_request;
    end
  end

  clock_gate u_status_transfer_gate (
    .clock       (core_clock),
    .enable      (status_load),
    .test_enable (scan_enable),
    .gated_clock (status_transfer_clock)
  );

  always_ff @(posedge status_transfer_clock) begin
    status_transfer <= status_snapshot;
  end

  // STATUS TRANSFER, FABRIC SIDE
  logic                    status_request_synced;
  logic                    status_acknowledge;
  logic                    status_capture;
  logic                    status_capture_clock;
  logic [STATUS_WIDTH-1:0] status;

  sync_bit u_status_request_sync (
    .clock    (fabric_clock),
    .reset_n  (fabric_registered_reset_n),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  assign status_capture = fabric_settled && (status_request_synced != status_acknowledge);

  always_ff @(posedge fabric_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_capture) begin
      status_acknowledge <= status_request_synced;
    end
  end

  clock_gate u_status_capture_gate (
    .clock       (fabric_clock),
    .enable      (status_capture),
    .test_enable (scan_enable),
    .gated_clock (status_capture_clock)
  );

  always_ff @(posedge status_capture_clock or negedge fabric_registered_reset_n) begin
    if (!fabric_registered_reset_n) begin
      status <= '0;
    end else begin
      status <= status_transfer;
    end
  end

  sync_bit u_status_acknowledge_sync (
    .clock    (core_clock),
    .reset_n  (core_registered_reset_n),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_synced)
  );

  // READ DATA
  logic [15:0] frames_accepted;
  logic [15:0] frames_rejected;
  logic [7:0]  drift_offset;
  logic [5:0]  drift_lag;
  logic [15:0] estimates;
  logic [15:0] slices;
  logic [15:0] last_position;
  logic        empty_pair;
  logic        rendering;
  logic [1:0]  frames_held;

  assign {frames_held, rendering, empty_pair, last_position, slices, estimates, drift_lag, drift_offset, frames_rejected, frames_accepted} = status;

  // Read data is muxed from the registers in the data phase. A read right after
  // a write then returns the value written.
  always_comb begin
    ahb_hrdata = '0;
    if (data_read && data_mapped) begin
      case (data_index)
        INDEX_ID: ahb_hrdata = IDENTIFIER;
        INDEX_ORIGIN: ahb_hrdata = {16'd0, origin};
        INDEX_PITCH: ahb_hrdata = {16'd0, pitch};
        INDEX_COMMITTED: ahb_hrdata = {committed_pitch, committed_origin};
        INDEX_RESTART: ahb_hrdata = {28'd0, committed_restart};
        INDEX_FRAMES: ahb_hrdata = {frames_rejected, frames_accepted};
        INDEX_DRIFT: ahb_hrdata = {estimates, 2'd0, drift_lag, drift_offset};
        INDEX_SLICES: ahb_hrdata = {last_position, slices};
        INDEX_FLAGS: ahb_hrdata = {28'd0, frames_held, rendering, empty_pair};
        default: ahb_hrdata = '0;
      endcase
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

endmodule
