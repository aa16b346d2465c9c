// First claimed channel after a given channel, in channel number order and round again.
module sched_claim_pick (
  input  logic [255:0] claims,
  input  logic [7:0]   last,
  output logic         found,
  output logic [7:0]   chan
);

  // REQUESTS
  // The low half holds the claims above the last channel and the high half
  // all claims, so the lowest request in the whole vector is the next one
  // round the channel numbers.
  logic [255:0] above;
  logic [511:0] request;

  assign above = {~255'd0, 1'b0} << last;
  assign request = {claims, claims & above};

  // LOWEST REQUEST
  // A tree of pairs, each level in place over the one below it: the lower
  // half of a pair wins when it holds a request.
  logic [511:0] valid;
  logic [8:0]   index [512];

  always_comb begin
    valid = request;
    for (int leaf = 0; leaf < 512; leaf++) begin
      index[leaf] = 9'(leaf);
    end
    for (int level = 1; level < 10; level++) begin
      for (int node = 0; node < (512 >> level); node++) begin
        index[node] = valid[2 * node] ? index[2 * node] : index[2 * node + 1];
        valid[node] = valid[2 * node] | valid[2 * node + 1];
      end
    end
  end

  assign found = valid[0];
  assign chan = index[0][7:0];

endmodule
