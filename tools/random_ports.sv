// Random port stimulus on the RTL, as a measurement for the run record (not a check): every input takes a new
// random value in every cycle, rst_n is low for the first 4 cycles and high after, scan_en is 0. The run prints
// how often lane 0's result register changed and how often its clock gate was enabled. With +dst_match every
// header's dst is set to that cycle's node_id, so that a packet can be processed.
// make random-ports builds and runs it (build/random-ports).
module random_ports;
  logic clk = 0, rst_n = 0;
  logic [15:0] node_id;
  logic in_valid, in_sop, in_eop, eg_credit, pt_in_valid;
  logic [63:0] in_hdr;
  logic [255:0] in_data;
  logic [543:0] pt_in_data;
  logic [15:0] scan_in;
  wire in_credit, eg_valid, eg_sop, eg_eop, pt_out_valid;
  wire [63:0] eg_hdr;
  wire [255:0] eg_data;
  wire [543:0] pt_out_data;
  wire [15:0] scan_out;

  cancan_cre dut (.clk, .rst_n, .node_id, .in_valid, .in_sop, .in_eop, .in_hdr, .in_data, .in_credit,
                  .eg_valid, .eg_sop, .eg_eop, .eg_hdr, .eg_data, .eg_credit, .pt_in_valid, .pt_in_data,
                  .pt_out_valid, .pt_out_data, .scan_en(1'b0), .scan_in, .scan_out);

  int cycles = 0, result_changes = 0, lane_active = 0, processed_coll = 0, eg_beats = 0;
  bit dst_match;
  logic [31:0] last_result;

  initial begin
    dst_match = $test$plusargs("dst_match");
    repeat (20000) begin
      node_id = 16'($urandom);
      in_valid = 1'($urandom); in_sop = 1'($urandom); in_eop = 1'($urandom);
      in_hdr = {$urandom, $urandom};
      if (dst_match) in_hdr[15:0] = node_id;
      for (int i = 0; i < 8; i++) in_data[32*i +: 32] = $urandom;
      for (int i = 0; i < 17; i++) pt_in_data[32*i +: 32] = $urandom;
      eg_credit = 1'($urandom); pt_in_valid = 1'($urandom); scan_in = 16'($urandom);
      rst_n = cycles >= 4;
      #1 clk = 1;
      #1 clk = 0;
      cycles++;
      if (cycles > 4 && dut.g_lane[0].u_lane.result !== last_result) result_changes++;
      last_result = dut.g_lane[0].u_lane.result;
      if (dut.g_lane[0].u_lane.active) lane_active++;
      if (in_valid && in_sop && in_hdr[33:32] == 2'd1 && in_hdr[36] && in_hdr[15:0] == node_id) processed_coll++;
      if (eg_valid) eg_beats++;
    end
    $display("RANDOM PORTS dst_match=%0d cycles %0d lane0_result_changes %0d lane0_active_cycles %0d coll_combine_to_node %0d egress_beats %0d",
             dst_match, cycles, result_changes, lane_active, processed_coll, eg_beats);
    $finish;
  end
endmodule
