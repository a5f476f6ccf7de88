// Redirect queue of one slice at the bend. A record is written into the lowest
// free entry, and an age matrix keeps the arrival order. The queue offers its
// oldest record whose vertex slice has a command credit, so a record for a
// slice that is full does not hold up the records behind it. Taking a record
// only clears its valid bit, which keeps the late pop off the entries' data.
// A record that meets an empty queue is offered in the cycle after its
// capture. A credit goes back to the slice for every record taken.
module pdi_rdr_queue (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rdr_valid,
  input  pdi_pkg::rdr_t rdr_data,
  output logic          rdr_credit,
  input  logic [3:0]    has_credit,
  output logic          head_valid,
  output pdi_pkg::rdr_t head,
  input  logic          pop,
  output logic          crowded
);

  import pdi_pkg::*;

  rdr_t                                entry [RDR_DEPTH];
  logic [RDR_DEPTH-1:0]                valid;
  logic [RDR_DEPTH-1:0]                ready;
  logic [RDR_DEPTH-1:0]                chosen;
  logic [RDR_DEPTH-1:0]                free_slot;
  logic [RDR_DEPTH-1:0][RDR_DEPTH-1:0] older;

  // lowest free entry for the next record
  assign free_slot = ~valid & (valid + RDR_DEPTH'(1));

  always_ff @(posedge clk) begin
    for (int j = 0; j < RDR_DEPTH; j++) begin
      if (rdr_valid && free_slot[j]) begin
        entry[j] <= rdr_data;
      end
    end
  end

  // oldest entry whose vertex slice has a credit
  always_comb begin
    for (int j = 0; j < RDR_DEPTH; j++) begin
      ready[j] = valid[j] & has_credit[entry[j].vaddr[1:0]];
    end
    for (int j = 0; j < RDR_DEPTH; j++) begin
      chosen[j] = ready[j];
      for (int k = 0; k < RDR_DEPTH; k++) begin
        if (k != j && ready[k] && older[k][j]) begin
          chosen[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    head = '0;
    for (int j = 0; j < RDR_DEPTH; j++) begin
      if (chosen[j]) begin
        head = head | entry[j];
      end
    end
  end

  assign head_valid = |ready;

  // valid bits and age order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      for (int j = 0; j < RDR_DEPTH; j++) begin
        if (rdr_valid && free_slot[j]) begin
          valid[j] <= 1'b1;
        end else if (pop && chosen[j]) begin
          valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (rdr_valid) begin
      for (int j = 0; j < RDR_DEPTH; j++) begin
        for (int k = 0; k < RDR_DEPTH; k++) begin
          if (free_slot[j] && k != j) begin
            older[k][j] <= 1'b1;
            older[j][k] <= 1'b0;
          end
        end
      end
    end
  end

  // A queue with four or fewer free entries will soon stop its index slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crowded <= 1'b0;
    end else begin
      crowded <= $countones(valid) >= RDR_DEPTH - 4;
    end
  end

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdr_credit <= 1'b0;
    end else begin
      rdr_credit <= pop;
    end
  end

  // The slice sends only with a credit, which comes back a cycle after the
  // pop, so a record always finds a free entry; the bend takes only a record
  // that the queue offers.
  assert property (@(posedge clk) disable iff (!rst_n) !(rdr_valid && valid == '1));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
