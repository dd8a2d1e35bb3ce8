// Output frame buffer

module frame_buffer #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear_all,
  input  logic [LANES*16-1:0] sample_i,
  input  logic [LANES*16-1:0] sample_q,
  input  logic [LANES-1:0]    sample_filled,
  input  logic [LANES-1:0]    sample_strobe,
  input  logic                sweep_bad,
  input  logic                sweep_latch,
  input  logic                running,
  input  logic [7:0]          sweep_count,
  input  logic [3:0]          status,
  output logic                read_slot,
  input  logic                read_request,
  input  logic [7:0]          read_word,
  output logic [31:0]         read_data,
  output logic                frame_ready,
  output logic [7:0]          frame_sweep,
  output logic [7:0]          frame_first,
  output logic [3:0]          frame_status,
  input  logic                frame_start,
  input  logic                bist_select,
  input  logic                bist_men,
  input  logic                bist_wen,
  input  logic                bist_ren,
  input  logic [8:0]          bist_address,
  input  logic [31:0]         bist_data,
  input  logic                bist_check,
  input  logic [31:0]         bist_expect,
  input  logic                bist_clear,
  output logic                bist_fail
);

  localparam int SAMPLES = 256 / LANES;
  localparam logic [7:0] LAST_SAMPLE = 8'(SAMPLES - 1);
  localparam logic [31:0] INVALID_CODE = 32'h80008000;

  // Count the port schedule
  // The port controls are registered, so every slot decision is made one
  // cycle ahead for the cycle number held in next_cycle.
  logic [4:0] cycle;
  logic [4:0] next_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 5'd0;
    end else begin
      cycle <= next_cycle;
    end
  end

  assign next_cycle = cycle + 5'd1;
  assign read_slot = (next_cycle[1:0] == 2'd0);

  // Place the next sample group
  // Lane 0 opens a group at each of its outputs. The other lanes follow it
  // by their chain offset and write into the group that lane 0 opened last.
  logic       fill_half;
  logic [7:0] fill_index;
  logic       group_half;
  logic [7:0] group_index;
  logic       group_open;
  logic       sweep_pending;
  logic       group_strobe;

  assign group_strobe = sample_strobe[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_index <= 8'd0;
      group_half <= 1'b0;
      group_index <= 8'd0;
      group_open <= 1'b0;
    end else if (clear_all) begin
      fill_half <= 1'b0;
      fill_index <= 8'd0;
      group_half <= 1'b0;
      group_index <= 8'd0;
      group_open <= 1'b0;
    end else if (group_strobe) begin
      group_half <= fill_half;
      group_index <= fill_index;
      group_open <= 1'b1;
      if (fill_index == LAST_SAMPLE) begin
        fill_index <= 8'd0;
        fill_half <= ~fill_half;
      end else begin
        fill_index <= fill_index + 8'd1;
      end
    end
  end

  // Mark the first group of a sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
    end else if (clear_all) begin
      sweep_pending <= 1'b0;
    end else if (sweep_latch) begin
      sweep_pending <= 1'b1;
    end else if (group_strobe) begin
      sweep_pending <= 1'b0;
    end
  end

  // Record the header fields of each half
  logic [7:0] half_sweep [2];
  logic [7:0] half_first [2];
  logic [3:0] half_status [2];

  for (genvar half = 0; half < 2; half++) begin : gen_half_header
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_sweep[half] <= 8'd0;
        half_first[half] <= 8'hFF;
        half_status[half] <= 4'd0;
      end else if (group_strobe && !clear_all && fill_half == 1'(half)) begin
        half_sweep[half] <= sweep_count;
        half_status[half] <= status;
        if (sweep_pending) begin
          half_first[half] <= fill_index;
        end else if (fill_index == 8'd0) begin
          half_first[half] <= 8'hFF;
        end
      end
    end
  end

  // Hold each lane's sample until its write slot
  logic [LANES-1:0] pending;
  logic [31:0]      pending_data [LANES];
  logic [8:0]       pending_address [LANES];
  logic [LANES-1:0] pending_last;
  logic [LANES-1:0] hole;
  logic [8:0]       hole_address [LANES];
  logic [LANES-1:0] hole_last;
  logic [LANES-1:0] lane_slot;
  logic [LANES-1:0] hole_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam logic [7:0] LANE_OFFSET = 8'(lane * SAMPLES);
    localparam logic [4:0] LANE_SLOT = 5'(4 * lane + 1);
    localparam logic [4:0] HOLE_SLOT = 5'(4 * lane + 2);

    logic        capture;
    logic        valid;
    logic [31:0] value;
    logic        place_half;
    logic [7:0]  place_index;

    assign lane_slot[lane] = (next_cycle == LANE_SLOT) & pending[lane];
    assign hole_slot[lane] = (next_cycle == HOLE_SLOT) & hole[lane];
    assign valid = sample_filled[lane] & ~sweep_bad;
    assign value = valid ? {sample_i[lane*16 +: 16], sample_q[lane*16 +: 16]} : INVALID_CODE;

    if (lane == 0) begin : gen_leader
      assign capture = sample_strobe[lane];
      assign place_half = fill_half;
      assign place_index = fill_index;

      assign hole[lane] = 1'b0;
      assign hole_address[lane] = 9'd0;
      assign hole_last[lane] = 1'b0;
    end else begin : gen_follower
      logic taken;
      logic taken_now;

      // Take the group once, and leave a hole when lane 0 moves on first
      assign capture = sample_strobe[lane] & ~taken;
      assign taken_now = taken | sample_strobe[lane];
      assign place_half = group_half;
      assign place_index = group_index;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          taken <= 1'b1;
          hole[lane] <= 1'b0;
          hole_address[lane] <= 9'd0;
          hole_last[lane] <= 1'b0;
        end else if (clear_all) begin
          taken <= 1'b1;
          hole[lane] <= 1'b0;
          hole_address[lane] <= 9'd0;
          hole_last[lane] <= 1'b0;
        end else begin
          if (group_strobe) begin
            taken <= 1'b0;
          end else begin
            taken <= taken_now;
          end
          if (group_strobe && group_open && !taken_now) begin
            hole[lane] <= 1'b1;
            hole_address[lane] <= {group_half, group_index + LANE_OFFSET};
            hole_last[lane] <= (group_index == LAST_SAMPLE);
          end else if (hole_slot[lane]) begin
            hole[lane] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[lane] <= 1'b0;
        pending_data[lane] <= 32'd0;
        pending_address[lane] <= 9'd0;
        pending_last[lane] <= 1'b0;
      end else if (clear_all) begin
        pending[lane] <= 1'b0;
        pending_data[lane] <= 32'd0;
        pending_address[lane] <= 9'd0;
        pending_last[lane] <= 1'b0;
      end else if (capture) begin
        pending[lane] <= 1'b1;
        pending_data[lane] <= value;
        pending_address[lane] <= {place_half, place_index + LANE_OFFSET};
        pending_last[lane] <= (place_index == LAST_SAMPLE);
      end else if (lane_slot[lane]) begin
        pending[lane] <= 1'b0;
      end
    end
  end

  // Collect the last write of every lane into each half
  logic [LANES-1:0] half_done [2];
  logic [1:0]       half_ready;
  logic             next_frame_half;
  logic             sending_half;

  for (genvar half = 0; half < 2; half++) begin : gen_half_state
    logic [LANES-1:0] last_write;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_last
      assign last_write[lane] = (lane_slot[lane] & pending_last[lane] & (pending_address[lane][8] == 1'(half))) | (hole_slot[lane] & hole_last[lane] & (hole_address[lane][8] == 1'(half)));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_done[half] <= '0;
        half_ready[half] <= 1'b0;
      end else if (clear_all) begin
        half_done[half] <= '0;
        half_ready[half] <= 1'b0;
      end else begin
        if (&half_done[half]) begin
          half_done[half] <= '0;
          half_ready[half] <= 1'b1;
        end else begin
          half_done[half] <= half_done[half] | last_write;
        end
        if (frame_start && next_frame_half == 1'(half)) begin
          half_ready[half] <= 1'b0;
        end
      end
    end
  end

  // Hand complete halves to the framer in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frame_half <= 1'b0;
      sending_half <= 1'b0;
    end else if (clear_all) begin
      next_frame_half <= 1'b0;
      sending_half <= 1'b0;
    end else if (frame_start) begin
      next_frame_half <= ~next_frame_half;
      sending_half <= next_frame_half;
    end
  end

  // Report the flags of a finished sweep from the record of its last group
  logic current_sweep;

  assign frame_ready = half_ready[next_frame_half];
  assign frame_sweep = half_sweep[next_frame_half];
  assign frame_first = half_first[next_frame_half];
  assign current_sweep = running & (sweep_count == half_sweep[next_frame_half]);
  assign frame_status = current_sweep ? status : half_status[next_frame_half];

  // Schedule the single port
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_address;
  logic [31:0] port_data;
  logic        next_enable;
  logic        next_write;
  logic [8:0]  next_address;
  logic [31:0] next_data;
  logic        framer_access;

  assign framer_access = read_slot & read_request;

  // Combine one-hot slots as an OR tree
  always_comb begin
    next_enable = framer_access | (|lane_slot) | (|hole_slot);
    next_write = (|lane_slot) | (|hole_slot);
    next_address = {9{framer_access}} & {sending_half, read_word};
    next_data = {32{|hole_slot}} & INVALID_CODE;
    for (int lane = 0; lane < LANES; lane++) begin
      next_address = next_address | ({9{lane_slot[lane]}} & pending_address[lane]);
      next_address = next_address | ({9{hole_slot[lane]}} & hole_address[lane]);
      next_data = next_data | ({32{lane_slot[lane]}} & pending_data[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= 9'd0;
      port_data <= 32'd0;
    end else begin
      port_enable <= next_enable & ~clear_all;
      port_write <= next_write;
      port_address <= next_address;
      port_data <= next_data;
    end
  end

  // Output buffer memory
  sram_1p_512x32 u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (port_enable),
    .write        (port_write),
    .address      (port_address),
    .write_data   (port_data),
    .read_data    (read_data),
    .bist_select  (bist_select),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
