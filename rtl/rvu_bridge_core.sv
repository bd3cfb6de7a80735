// Core half of the AHB bridge
module rvu_bridge_core
  import rvu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // Fabric half, held stable while the request toggle is in flight
  input  logic                      fabric_running,
  input  logic                      request_toggle,
  input  logic [14:0]               request_word,
  input  logic                      request_write,
  input  logic                      request_full,
  input  logic [63:0]               request_data,
  output logic                      answer_toggle,
  output logic [63:0]               answer_data,

  // Bubble insertion
  input  logic                      bubble,
  output logic                      issue_seg_read,
  output logic                      issue_seg_fetch,
  output logic                      issue_seg_write,
  output logic                      issue_clamp,
  output logic                      issue_lane,

  // Pipeline events
  input  logic                      t3_seg_read,
  input  logic                      t3_seg_fetch,
  input  logic                      t3_seg_write,
  input  logic [LANES-1:0][31:0]    t3_entry,
  input  logic                      clamp_done,
  input  logic [31:0]               clamp_answer,
  input  logic                      lane_done,
  input  logic [63:0]               lane_answer,

  // Held request
  output logic [7:0]                held_tenant,
  output logic [1:0]                held_lane,
  output logic [WORD_ADDR_BITS-1:0] held_word,
  output logic [3:0]                held_cond,
  output logic [63:0]               held_data,
  output logic                      held_write,
  output logic                      held_pair,
  output logic [127:0]              merged_row
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE,
    BRIDGE_PENDING,
    BRIDGE_FETCHING,
    BRIDGE_MERGED,
    BRIDGE_IN_FLIGHT,
    BRIDGE_DRAIN
  } bridge_state_t;

  bridge_state_t state;

  logic        fabric_running_sync;
  logic        fabric_reset_seen;
  logic        bridge_clear;
  logic        held_clear;
  logic        request_sync;
  logic        capture;
  logic        held_clk;
  logic [14:0] held_address;
  logic        held_full;
  logic        target_seg;
  logic        target_clamp;
  logic        target_lane;
  logic        issue_window;
  logic        done;
  logic        operation_leaves;
  logic        operation_in_pipeline;
  logic        answer_load;
  logic        answer_clk;
  logic [63:0] answer_next;
  logic        merge_load;
  logic        merge_clk;

  // Synchronize the fabric reset and the request toggle
  rvu_sync u_fabric_reset_sync (
    .clk      (clk),
    .clear    (1'b0),
    .async_in (fabric_running),
    .sync_out (fabric_running_sync)
  );

  assign fabric_reset_seen = !fabric_running_sync;
  assign bridge_clear = core_reset || fabric_reset_seen;

  rvu_sync u_request_sync (
    .clk      (clk),
    .clear    (bridge_clear),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // Hold the request
  // A fabric reset clears the held request only once no access is in the
  // pipeline, because the translate stage reads the lane, word and data of an
  // array access one and two cycles after it is issued.
  assign capture = state == BRIDGE_IDLE && request_sync != answer_toggle && !bridge_clear;
  assign held_clear = core_reset || (fabric_reset_seen && !operation_in_pipeline);

  rvu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (capture || held_clear),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (held_clear) begin
      held_address <= '0;
      held_write <= 1'b0;
      held_full <= 1'b0;
      held_data <= '0;
    end else begin
      held_address <= request_word;
      held_write <= request_write;
      held_full <= request_full;
      held_data <= request_data;
    end
  end

  // Decode the held request. The word address lacks the two byte bits, so bit 14
  // marks a lane array and bit 12 the clamp counts.
  assign target_lane = held_address[14];
  assign target_clamp = !held_address[14] && held_address[12];
  assign target_seg = !held_address[14] && !held_address[12];

  assign held_tenant = target_clamp ? held_address[8:1] : held_address[9:2];
  assign held_lane = target_lane ? held_address[13:12] : held_address[1:0];
  assign held_word = held_address[11:3];
  assign held_cond = {held_write && !held_full, held_write, held_address[2:1]};
  assign held_pair = held_address[0];

  // Issue into a bubble
  assign issue_window = bubble && !bridge_clear;
  assign issue_seg_read = issue_window && state == BRIDGE_PENDING && target_seg && !held_write;
  assign issue_seg_fetch = issue_window && state == BRIDGE_PENDING && target_seg && held_write;
  assign issue_seg_write = issue_window && state == BRIDGE_MERGED;
  assign issue_clamp = issue_window && state == BRIDGE_PENDING && target_clamp;
  assign issue_lane = issue_window && state == BRIDGE_PENDING && target_lane;

  // Track the operation
  assign done = t3_seg_read || t3_seg_write || clamp_done || lane_done;
  assign operation_leaves = done || t3_seg_fetch;
  assign operation_in_pipeline = state == BRIDGE_FETCHING || state == BRIDGE_IN_FLIGHT || state == BRIDGE_DRAIN;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= BRIDGE_IDLE;
      answer_toggle <= 1'b0;
    end else if (fabric_reset_seen) begin
      answer_toggle <= 1'b0;
      if (operation_in_pipeline && !operation_leaves) begin
        state <= BRIDGE_DRAIN;
      end else begin
        state <= BRIDGE_IDLE;
      end
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          if (capture) begin
            state <= BRIDGE_PENDING;
          end
        end
        BRIDGE_PENDING: begin
          if (issue_window) begin
            if (target_seg && held_write) begin
              state <= BRIDGE_FETCHING;
            end else begin
              state <= BRIDGE_IN_FLIGHT;
            end
          end
        end
        BRIDGE_FETCHING: begin
          if (t3_seg_fetch) begin
            state <= BRIDGE_MERGED;
          end
        end
        BRIDGE_MERGED: begin
          if (issue_window) begin
            state <= BRIDGE_IN_FLIGHT;
          end
        end
        BRIDGE_IN_FLIGHT: begin
          if (done) begin
            state <= BRIDGE_IDLE;
            answer_toggle <= !answer_toggle;
          end
        end
        BRIDGE_DRAIN: begin
          if (operation_leaves) begin
            state <= BRIDGE_IDLE;
          end
        end
        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // Merge the entry into the fetched row
  assign merge_load = state == BRIDGE_FETCHING && t3_seg_fetch;

  rvu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (held_lane == 2'(lane)) begin
        merged_row[32 * lane +: 32] <= held_data[31:0];
      end else begin
        merged_row[32 * lane +: 32] <= t3_entry[lane];
      end
    end
  end

  // Register the answer
  always_comb begin
    if (lane_done) begin
      answer_next = lane_answer;
    end else if (clamp_done) begin
      answer_next = {32'd0, clamp_answer};
    end else begin
      answer_next = {32'd0, t3_entry[held_lane]};
    end
  end

  assign answer_load = state == BRIDGE_IN_FLIGHT && done && !bridge_clear;

  rvu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load || bridge_clear),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (bridge_clear) begin
      answer_data <= '0;
    end else begin
      answer_data <= answer_next;
    end
  end

endmodule
