// ============================================================================
// tsort_sram_fault_pkg.sv : fault and activity controls of the SRAM model
// ============================================================================
package tsort_sram_fault_pkg;

  // Stuck-at cell fault
  bit          cell_fault_on    = 1'b0;
  string       cell_fault_scope = "";
  int unsigned cell_fault_word  = 0;
  int unsigned cell_fault_bit   = 0;
  bit          cell_fault_value = 1'b0;

  // Write mask bit stuck enabled
  bit          mask_fault_on    = 1'b0;
  string       mask_fault_scope = "";
  int unsigned mask_fault_bit   = 0;

  // Activity seen by every instance
  longint unsigned read_accesses  = 0;
  longint unsigned write_accesses = 0;
  longint unsigned enable_rises   = 0;

  // Activity of each instance, by hierarchical path
  longint unsigned reads_by_path[string];
  longint unsigned writes_by_path[string];

  function automatic bit in_scope(string path, string scope);
    if (scope.len() == 0)
      return 1'b1;
    for (int i = 0; i + scope.len() <= path.len(); i++)
      if (path.substr(i, i + scope.len() - 1) == scope)
        return 1'b1;
    return 1'b0;
  endfunction

endpackage
