// ============================================================================
// fakeram7_64x28.sv : simulation model of the 64x28 capture bank
// ============================================================================

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [27:0] mem [0:63];
  logic [27:0] word;
  int          stuck_bit[$];
  bit          stuck_value[$];
  int          stuck_address[$];
  int unsigned plan_seen = 0;
  string       path;

  initial begin
    path = $sformatf("%m");
  end

  always @(posedge clk) begin
    // fault plan, looked up again only when the bench changes it
    if (plan_seen != brv_fault_pkg::plan) begin
      stuck_bit.delete();
      stuck_value.delete();
      stuck_address.delete();
      foreach (brv_fault_pkg::faults[i]) begin
        if (brv_fault_pkg::applies(i, $sformatf("%m"))) begin
          stuck_bit.push_back(brv_fault_pkg::faults[i].bit_index % 28);
          stuck_value.push_back(brv_fault_pkg::faults[i].value);
          stuck_address.push_back(brv_fault_pkg::faults[i].address);
        end
      end
      plan_seen = brv_fault_pkg::plan;
    end

    // read before write; the output holds while ce_in is low
    if (ce_in) begin
      if (brv_fault_pkg::march_watch) begin
        brv_fault_pkg::march_access(path, 64, int'(addr_in), we_in);
      end
      word = mem[addr_in];
      foreach (stuck_bit[i]) begin
        if (stuck_address[i] < 0 || stuck_address[i] == int'(addr_in)) begin
          word[stuck_bit[i]] = stuck_value[i];
        end
      end
      rd_out <= word;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
