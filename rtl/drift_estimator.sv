// Drift estimator: circular correlation of adjacent line profiles and peak pick.
module drift_estimator
  import volume_assembler_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        profile_write_enable,
  input  logic [7:0]  profile_write_address,
  input  logic [15:0] profile_write_data,

  input  logic        frame_accepted,
  output logic        estimate_valid,
  output logic [5:0]  estimate_lag
);

  localparam int WINDOW = LAGS + 1;                // operands of the next 34 products
  localparam int PROFILE_READS = LINES + LAGS - 1;  // window fill, then one per line step
  localparam int LAST_FRESH_LINE = LINES - 3;       // its fresh operand serves line 255
  localparam int VALUE_BITS = 15;
  localparam int LOW_BITS = 8;
  localparam int PRODUCT_BITS = 2 * VALUE_BITS;
  localparam int ACCUMULATOR_BITS = 38;
  localparam bit PARTIAL_LAST_GROUP = (LAGS * LINES) % LANES != 0;
  localparam int PICK_TAPS = (LANES % 11 == 0) ? 11 : (LANES % 3 == 0) ? 3 : 1;   // gcd(LANES, 33)
  localparam int TAP_BITS = (PICK_TAPS > 1) ? $clog2(PICK_TAPS) : 1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREFILL,
    STATE_RUN,
    STATE_DRAIN,
    STATE_PICK
  } estimator_state_t;

  estimator_state_t state;

  logic write_select;    // macro that takes the writer's profile, and holds Q during a correlation
  logic has_previous;
  logic start;
  logic reading;

  assign start = frame_accepted & has_previous;
  assign reading = (state == STATE_PREFILL) | (state == STATE_RUN);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_select <= 1'b0;
      has_previous <= 1'b0;
    end else if (frame_accepted) begin
      write_select <= !write_select;
      has_previous <= 1'b1;
    end
  end

  // PROFILE MACROS

  logic             q_read;
  logic [7:0]       q_read_address;
  logic             p_read;
  logic [7:0]       p_read_address;
  logic [7:0]       q_port_address;
  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_address;
  logic [1:0][15:0] macro_read_data;

  // Bit 15 of a profile word is always zero, so it never enters the multipliers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]      q_data;
  logic [15:0]      p_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // The writer owns the Q macro whenever it writes, and the Q read waits for a free cycle
  assign q_port_address = profile_write_enable ? profile_write_address : q_read_address;

  assign macro_write[0] = profile_write_enable & !write_select;
  assign macro_write[1] = profile_write_enable & write_select;
  assign macro_enable[0] = write_select ? p_read : (profile_write_enable | q_read);
  assign macro_enable[1] = write_select ? (profile_write_enable | q_read) : p_read;
  assign macro_address[0] = write_select ? p_read_address : q_port_address;
  assign macro_address[1] = write_select ? q_port_address : p_read_address;

  assign q_data = write_select ? macro_read_data[1] : macro_read_data[0];
  assign p_data = write_select ? macro_read_data[0] : macro_read_data[1];

  sram_256x16 u_profile_0 (
    .clock      (clock),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (profile_write_data),
    .read_data  (macro_read_data[0])
  );

  sram_256x16 u_profile_1 (
    .clock      (clock),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (profile_write_data),
    .read_data  (macro_read_data[1])
  );

  // GROUP SCHEDULE

  logic [5:0]       lag_base;          // lag index of lane 0
  logic [5:0]       lag_base_next;
  logic [8:0]       line_base;         // Q line of lane 0
  logic [LANES-1:0] lane_wraps;        // lane is on the next Q line
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_substitute;
  logic             group_advances;
  logic             group_wraps;
  logic             need_next_line;
  logic             need_fresh;
  logic             issue;
  logic [1:0]       q_count;
  logic [1:0]       fresh_count;

  assign group_advances = lag_base >= 6'(LAGS - LANES);
  assign group_wraps = lag_base >= 6'(LAGS + 1 - LANES);
  assign need_next_line = group_wraps & (line_base != 9'(LINES - 1));
  assign need_fresh = group_advances & (line_base <= 9'(LAST_FRESH_LINE));

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = !(PARTIAL_LAST_GROUP & lane_wraps[lane] & (line_base == 9'(LINES - 1)));
      lane_first[lane] = (line_base == '0) & !lane_wraps[lane];
      lane_substitute[lane] = need_fresh & (7'(lag_base) + 7'(lane) == 7'(LAGS - 1));
    end
  end

  assign issue = (state == STATE_RUN) & (q_count != '0) & (!need_next_line | (q_count >= 2'd2)) & (!need_fresh | (fresh_count != '0));

  always_comb begin
    if (start) begin
      lag_base_next = '0;
    end else if (issue & group_advances) begin
      lag_base_next = lag_base + 6'(LANES) - 6'(LAGS);
    end else if (issue) begin
      lag_base_next = lag_base + 6'(LANES);
    end else begin
      lag_base_next = lag_base;
    end
  end

  // The Q select of every lane is decoded a cycle early, so the multipliers start from a flop
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lag_base <= '0;
      lane_wraps <= '0;
      line_base <= '0;
    end else begin
      lag_base <= lag_base_next;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_wraps[lane] <= 7'(lag_base_next) + 7'(lane) >= 7'(LAGS);
      end
      if (start) begin
        line_base <= '0;
      end else if (issue & group_advances) begin
        line_base <= line_base + 1'b1;
      end
    end
  end

  // Q READS

  // Three entries let the next read be decided from registered state only
  logic [8:0]                   q_read_count;
  logic                         q_read_pending;
  logic [1:0]                   q_occupancy;
  logic                         q_pop;
  logic [1:0]                   q_push_index;
  logic [2:0][VALUE_BITS-1:0]   q_entry;

  assign q_occupancy = q_count + {1'b0, q_read_pending};
  assign q_read = reading & (q_read_count < 9'(LINES)) & (q_occupancy < 2'd3) & !profile_write_enable;
  assign q_read_address = q_read_count[7:0];
  assign q_pop = issue & group_advances;
  assign q_push_index = q_count - {1'b0, q_pop};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      q_read_count <= '0;
      q_read_pending <= 1'b0;
      q_count <= '0;
    end else if (start) begin
      q_read_count <= '0;
      q_read_pending <= 1'b0;
      q_count <= '0;
    end else begin
      q_read_count <= q_read_count + {8'd0, q_read};
      q_read_pending <= q_read;
      q_count <= q_count + {1'b0, q_read_pending} - {1'b0, q_pop};
    end
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (q_read_pending & (q_push_index == 2'(entry))) begin
        q_entry[entry] <= q_data[VALUE_BITS-1:0];
      end else if (q_pop & (entry < 2)) begin
        q_entry[entry] <= q_entry[(entry + 1) % 3];
      end
    end
  end

  // P READS

  // The first 34 reads fill the window in product order (P[16] down to P[240], then P[17]).
  // Later reads fetch P[l + 18] for line l, which replaces the window entry of lag +16.
  logic [8:0]                   p_read_count;
  logic                         p_read_pending;
  logic                         p_read_prefill;
  logic                         p_read_prefill_last;
  logic                         window_prefill;
  logic                         fresh_push;
  logic                         fresh_pop;
  logic [1:0]                   fresh_occupancy;
  logic                         fresh_push_index;
  logic [1:0][VALUE_BITS-1:0]   fresh_entry;

  assign fresh_occupancy = fresh_count + {1'b0, p_read_pending};
  assign p_read = reading & (p_read_count < 9'(PROFILE_READS)) & ((p_read_count < 9'(WINDOW)) | (fresh_occupancy < 2'd2));
  assign p_read_address = (p_read_count < 9'(LAGS)) ? 8'(MAX_LAG) - p_read_count[7:0] : p_read_count[7:0] - 8'(MAX_LAG);

  assign window_prefill = p_read_pending & p_read_prefill;
  assign fresh_push = p_read_pending & !p_read_prefill;
  assign fresh_pop = issue & need_fresh;
  assign fresh_push_index = fresh_count[0] & !fresh_pop;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      p_read_count <= '0;
      p_read_pending <= 1'b0;
      p_read_prefill <= 1'b0;
      p_read_prefill_last <= 1'b0;
      fresh_count <= '0;
    end else if (start) begin
      p_read_count <= '0;
      p_read_pending <= 1'b0;
      p_read_prefill <= 1'b0;
      p_read_prefill_last <= 1'b0;
      fresh_count <= '0;
    end else begin
      p_read_count <= p_read_count + {8'd0, p_read};
      p_read_pending <= p_read;
      p_read_prefill <= p_read_count < 9'(WINDOW);
      p_read_prefill_last <= p_read_count == 9'(WINDOW - 1);
      fresh_count <= fresh_count + {1'b0, fresh_push} - {1'b0, fresh_pop};
    end
  end

  always_ff @(posedge clock) begin
    if (fresh_push & !fresh_push_index) begin
      fresh_entry[0] <= p_data[VALUE_BITS-1:0];
    end else if (fresh_pop) begin
      fresh_entry[0] <= fresh_entry[1];
    end
    if (fresh_push & fresh_push_index) begin
      fresh_entry[1] <= p_data[VALUE_BITS-1:0];
    end
  end

  // P WINDOW

  // Entry x holds the P operand of the product LANES * group + x, so lane i always reads entry i.
  // Each group turns the ring by LANES. The operand of lag +16 is never used again, and its
  // entry takes the freshly read P that lag -16 needs two lines on.
  logic [WINDOW-1:0][VALUE_BITS-1:0] window;
  logic [WINDOW-1:0][VALUE_BITS-1:0] window_next;
  logic                              window_clock;

  always_comb begin
    for (int x = 0; x < WINDOW; x++) begin
      if (window_prefill) begin
        window_next[x] = (x == WINDOW - 1) ? p_data[VALUE_BITS-1:0] : window[(x + 1) % WINDOW];
      end else if (x + LANES < WINDOW) begin
        window_next[x] = window[x + LANES];
      end else begin
        window_next[x] = lane_substitute[(x + LANES - WINDOW) % LANES] ? fresh_entry[0] : window[(x + LANES - WINDOW) % LANES];
      end
    end
  end

  clock_gate u_window_gate (
    .clock       (clock),
    .enable      (window_prefill | issue),
    .test_enable (scan_enable),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= window_next;
  end

  // MULTIPLY LANES

  logic                                   partial_valid;
  logic [LANES-1:0]                       partial_lane_valid;
  logic [LANES-1:0]                       partial_first;
  logic                                   product_valid;
  logic [LANES-1:0]                       product_lane_valid;
  logic [LANES-1:0]                       product_first;
  logic [LANES-1:0][PRODUCT_BITS-1:0]     product;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
      partial_lane_valid <= '0;
      partial_first <= '0;
      product_valid <= 1'b0;
      product_lane_valid <= '0;
      product_first <= '0;
    end else if (start) begin
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      partial_valid <= issue;
      product_valid <= partial_valid;
      if (issue) begin
        partial_lane_valid <= lane_valid;
        partial_first <= lane_first;
      end
      if (partial_valid) begin
        product_lane_valid <= partial_lane_valid;
        product_first <= partial_first;
      end
    end
  end

  // Q[14:0] is split at bit 8 so that each stage holds one 15x8 multiply or one add
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [VALUE_BITS-1:0]            q_operand;
    logic [VALUE_BITS+LOW_BITS-1:0]   partial_low;
    logic [PRODUCT_BITS-LOW_BITS-1:0] partial_high;
    logic [PRODUCT_BITS-1:0]          lane_product;
    logic                             partial_clock;
    logic                             product_clock;

    assign q_operand = lane_wraps[lane] ? q_entry[1] : q_entry[0];

    clock_gate u_partial_gate (
      .clock       (clock),
      .enable      (issue),
      .test_enable (scan_enable),
      .gated_clock (partial_clock)
    );

    always_ff @(posedge partial_clock) begin
      partial_low <= (VALUE_BITS+LOW_BITS)'(window[lane]) * (VALUE_BITS+LOW_BITS)'(q_operand[LOW_BITS-1:0]);
      partial_high <= (PRODUCT_BITS-LOW_BITS)'(window[lane]) * (PRODUCT_BITS-LOW_BITS)'(q_operand[VALUE_BITS-1:LOW_BITS]);
    end

    clock_gate u_product_gate (
      .clock       (clock),
      .enable      (partial_valid),
      .test_enable (scan_enable),
      .gated_clock (product_clock)
    );

    always_ff @(posedge product_clock) begin
      lane_product <= PRODUCT_BITS'(partial_low) + {partial_high, LOW_BITS'(0)};
    end

    assign product[lane] = lane_product;
  end

  // ACCUMULATOR RING

  // Slot s holds the accumulator of lag index (ring_base + s) mod 33. Lane i adds into slot i,
  // and the ring turns by LANES with every group, so no lane ever needs a crossbar.
  logic [LAGS-1:0][ACCUMULATOR_BITS-1:0] accumulator;
  logic [LAGS-1:0][ACCUMULATOR_BITS-1:0] accumulator_updated;
  logic [5:0]                            ring_base;
  logic                                  ring_turn;
  logic                                  pick_turn;

  assign ring_turn = product_valid | pick_turn;

  always_comb begin
    accumulator_updated = accumulator;
    for (int lane = 0; lane < LANES; lane++) begin
      if (product_valid & product_lane_valid[lane]) begin
        accumulator_updated[lane] = (product_first[lane] ? '0 : accumulator[lane]) + ACCUMULATOR_BITS'(product[lane]);
      end
    end
  end

  for (genvar slot = 0; slot < LAGS; slot++) begin : g_slot
    logic [ACCUMULATOR_BITS-1:0] slot_value;
    logic                        slot_clock;

    clock_gate u_slot_gate (
      .clock       (clock),
      .enable      (ring_turn),
      .test_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_value <= accumulator_updated[(slot + LANES) % LAGS];
    end

    assign accumulator[slot] = slot_value;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_base <= '0;
    end else if (start) begin
      ring_base <= '0;
    end else if (ring_turn) begin
      ring_base <= (ring_base >= 6'(LAGS - LANES)) ? ring_base + 6'(LANES) - 6'(LAGS) : ring_base + 6'(LANES);
    end
  end

  // PEAK PICK

  // The ring keeps turning by LANES, so slot 0 alone meets every lag when LANES and 33 are
  // coprime. Otherwise slots 0 to gcd - 1 are read in turn before each turn. The lags arrive
  // out of order, and ties are settled by rank (distance from zero, then negative first).
  logic [5:0]                  pick_count;
  logic [TAP_BITS-1:0]         tap;
  logic [6:0]                  tap_sum;
  logic [5:0]                  tap_lag;
  logic [ACCUMULATOR_BITS-1:0] tap_value;
  logic                        pick_last;

  assign pick_turn = (state == STATE_PICK) & (tap == TAP_BITS'(PICK_TAPS - 1));
  assign pick_last = pick_count == 6'(LAGS - 1);
  assign tap_sum = 7'(ring_base) + 7'(tap);
  assign tap_lag = (tap_sum >= 7'(LAGS)) ? 6'(tap_sum - 7'(LAGS)) : 6'(tap_sum);

  always_comb begin
    tap_value = accumulator[0];
    for (int slot = 1; slot < PICK_TAPS; slot++) begin
      if (tap == TAP_BITS'(slot)) begin
        tap_value = accumulator[slot];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_count <= '0;
      tap <= '0;
    end else if (start) begin
      pick_count <= '0;
      tap <= '0;
    end else if (state == STATE_PICK) begin
      pick_count <= pick_count + 1'b1;
      tap <= pick_turn ? '0 : tap + 1'b1;
    end
  end

  logic                        candidate_valid;
  logic                        candidate_first;
  logic                        candidate_last;
  logic [5:0]                  candidate_lag;
  logic [ACCUMULATOR_BITS-1:0] candidate_value;
  logic [5:0]                  candidate_rank;
  logic                        candidate_better;
  logic [5:0]                  best_lag;
  logic [5:0]                  best_rank;
  logic [ACCUMULATOR_BITS-1:0] best_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_last <= 1'b0;
    end else begin
      candidate_valid <= (state == STATE_PICK) & !start;
      candidate_first <= pick_count == '0;
      candidate_last <= pick_last;
    end
  end

  always_ff @(posedge clock) begin
    if (state == STATE_PICK) begin
      candidate_lag <= tap_lag;
      candidate_value <= tap_value;
    end
  end

  // Rank is twice the distance from lag 0, plus one for a positive lag
  always_comb begin
    if (candidate_lag > 6'(MAX_LAG)) begin
      candidate_rank = {candidate_lag[4:0] - 5'(MAX_LAG), 1'b1};
    end else begin
      candidate_rank = {5'(MAX_LAG) - candidate_lag[4:0], 1'b0};
    end
  end

  assign candidate_better = candidate_first | (candidate_value > best_value) | ((candidate_value == best_value) & (candidate_rank < best_rank));

  always_ff @(posedge clock) begin
    if (candidate_valid & candidate_better) begin
      best_lag <= candidate_lag;
      best_rank <= candidate_rank;
      best_value <= candidate_value;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      estimate_valid <= 1'b0;
      estimate_lag <= '0;
    end else begin
      estimate_valid <= candidate_valid & candidate_last;
      if (candidate_valid & candidate_last) begin
        estimate_lag <= (candidate_better ? candidate_lag : best_lag) - 6'(MAX_LAG);
      end
    end
  end

  // CONTROL

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
    end else if (start) begin
      state <= STATE_PREFILL;
    end else begin
      case (state)
        STATE_PREFILL: if (window_prefill & p_read_prefill_last) state <= STATE_RUN;
        STATE_RUN:     if (issue & group_advances & (line_base == 9'(LINES - 1))) state <= STATE_DRAIN;
        STATE_DRAIN:   if (!partial_valid & !product_valid) state <= STATE_PICK;
        STATE_PICK:    if (pick_last) state <= STATE_IDLE;
        default:       state <= STATE_IDLE;
      endcase
    end
  end

endmodule
