// ============================================================================
// brv_fault_pkg.sv : fault plan and march check for the SRAM models
// ============================================================================

package brv_fault_pkg;

  // fault plan
  // A model whose hierarchical name contains both strings of an entry reads
  // that bit stuck, at every address or at the one given.
  typedef struct {
    string engine;
    string macro;
    int    bit_index;
    bit    value;
    int    address;
  } fault_t;

  fault_t      faults[$];
  int unsigned plan = 0;

  function automatic void add_stuck(string engine, string macro, int bit_index, bit value, int address = -1);
    fault_t fault;
    fault.engine    = engine;
    fault.macro     = macro;
    fault.bit_index = bit_index;
    fault.value     = value;
    fault.address   = address;
    faults.push_back(fault);
    plan = plan + 1;
  endfunction

  function automatic void set_stuck(string engine, string macro, int bit_index, bit value);
    faults.delete();
    add_stuck(engine, macro, bit_index, value);
  endfunction

  function automatic void clear_stuck();
    faults.delete();
    plan = plan + 1;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit applies(int index, string path);
    return contains(path, faults[index].engine) && contains(path, faults[index].macro);
  endfunction

  // march order
  // While a march is watched, each model checks its own accesses against
  // the March C- sequence over its depth, four backgrounds of 10 x depth
  // operations. A model stops counting at its first wrong operation.
  bit    march_watch = 1'b0;
  int    march_steps[string];
  string march_errors[$];

  function automatic void watch_march();
    march_steps.delete();
    march_errors.delete();
    march_watch = 1'b1;
  endfunction

  function automatic void end_march();
    march_watch = 1'b0;
  endfunction

  // operation n of one background: up(w0); up(r0,w1); up(r1,w0);
  // down(r0,w1); down(r1,w0); up(r0)
  function automatic void march_operation(int depth, int n, output int address, output bit write);
    if (n < depth) begin
      address = n;
      write   = 1'b1;
    end else if (n < 5 * depth) begin
      address = ((n - depth) % (2 * depth)) / 2;
      write   = 1'((n - depth) % 2);
    end else if (n < 9 * depth) begin
      address = depth - 1 - ((n - 5 * depth) % (2 * depth)) / 2;
      write   = 1'((n - 5 * depth) % 2);
    end else begin
      address = n - 9 * depth;
      write   = 1'b0;
    end
  endfunction

  function automatic void march_access(string path, int depth, int address, bit write);
    int step;
    int expected_address;
    bit expected_write;

    if (!march_steps.exists(path)) begin
      march_steps[path] = 0;
    end
    step = march_steps[path];
    if (step < 0) begin
      return;
    end
    if (step >= 40 * depth) begin
      march_errors.push_back($sformatf("%s: operation %0d past the end of the march", path, step));
      march_steps[path] = -1;
      return;
    end
    march_operation(depth, step % (10 * depth), expected_address, expected_write);
    if (address != expected_address || write != expected_write) begin
      march_errors.push_back($sformatf("%s: operation %0d %s address %0d, the march %s address %0d", path, step,
                                       write ? "writes" : "reads", address,
                                       expected_write ? "writes" : "reads", expected_address));
      march_steps[path] = -1;
      return;
    end
    march_steps[path] = step + 1;
  endfunction

  function automatic bit is_stuck(string path);
    foreach (faults[i]) begin
      if (applies(i, path)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
