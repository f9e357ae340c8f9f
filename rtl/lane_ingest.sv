// =============================================================================
// lane_ingest.sv    Link pin registers, FIFOs and round-robin merge
// =============================================================================

module lane_ingest
  import roi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            flush,

  // links
  input  logic [LINKS_PER_LANE-1:0]       link_valid,
  input  logic [LINKS_PER_LANE*HIT_W-1:0] link_data,
  input  logic [LINKS_PER_LANE-1:0]       link_enable,

  // merged hits
  output logic                            merge_valid,
  output logic [HIT_W-1:0]                merge_hit,
  output logic [1:0]                      merge_link,

  // words lost to a full FIFO in this cycle
  output logic [2:0]                      full_drops
);

  localparam int PTR_W   = $clog2(FIFO_DEPTH);
  localparam int DEPTH_W = PTR_W + 1;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------
  logic [LINKS_PER_LANE-1:0] pin_valid;
  logic [HIT_W-1:0]          pin_data [LINKS_PER_LANE];

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= link_valid & link_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS_PER_LANE; i++) begin
      pin_data[i] <= link_data[i*HIT_W +: HIT_W];
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO state
  // ---------------------------------------------------------------------------
  logic [HIT_W-1:0]          fifo_data  [LINKS_PER_LANE][FIFO_DEPTH];
  logic [PTR_W-1:0]          write_ptr  [LINKS_PER_LANE];
  logic [PTR_W-1:0]          read_ptr   [LINKS_PER_LANE];
  logic [DEPTH_W-1:0]        fill       [LINKS_PER_LANE];
  logic [LINKS_PER_LANE-1:0] full;
  logic [LINKS_PER_LANE-1:0] not_empty;
  logic [LINKS_PER_LANE-1:0] push;
  logic [LINKS_PER_LANE-1:0] pop;

  always_comb begin
    for (int i = 0; i < LINKS_PER_LANE; i++) begin
      full[i]      = (fill[i] == DEPTH_W'(FIFO_DEPTH));
      not_empty[i] = (fill[i] != '0);
      push[i]      = pin_valid[i] && !full[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin merge
  // ---------------------------------------------------------------------------
  logic [1:0] last_served;
  logic [1:0] pick;
  logic       pick_valid;

  always_comb begin
    pick       = '0;
    pick_valid = 1'b0;
    for (int step = LINKS_PER_LANE; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = last_served + 2'(step);
      if (not_empty[candidate]) begin
        pick       = candidate;
        pick_valid = 1'b1;
      end
    end
  end

  always_comb begin
    pop = '0;
    if (pick_valid) begin
      pop[pick] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      last_served <= 2'd3;
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pick_valid;
      if (pick_valid) begin
        last_served <= pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_hit  <= fifo_data[pick][read_ptr[pick]];
    merge_link <= pick;
  end

  // ---------------------------------------------------------------------------
  // FIFO update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS_PER_LANE; i++) begin
      if (rst || flush) begin
        write_ptr[i] <= '0;
        read_ptr[i]  <= '0;
        fill[i]      <= '0;
      end else begin
        if (push[i]) begin
          write_ptr[i] <= write_ptr[i] + 1'b1;
        end
        if (pop[i]) begin
          read_ptr[i] <= read_ptr[i] + 1'b1;
        end
        if (push[i] && !pop[i]) begin
          fill[i] <= fill[i] + 1'b1;
        end else if (pop[i] && !push[i]) begin
          fill[i] <= fill[i] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS_PER_LANE; i++) begin
      if (push[i]) begin
        fifo_data[i][write_ptr[i]] <= pin_data[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Full drops
  // ---------------------------------------------------------------------------
  // pin words discarded by a flush are not drops
  always_comb begin
    full_drops = '0;
    for (int i = 0; i < LINKS_PER_LANE; i++) begin
      full_drops = full_drops + 3'(pin_valid[i] && full[i] && !flush);
    end
  end

endmodule
