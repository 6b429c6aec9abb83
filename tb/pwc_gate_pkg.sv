// ============================================================================
// pwc_gate_pkg.sv  State shared by the clock gate checkers and the bench
// ============================================================================

package pwc_gate_pkg;

  localparam int GATES = 13;
  localparam int BANKS = 4;

  localparam int GATE_APB      = 0;
  localparam int GATE_CDC      = 1;
  localparam int GATE_ENCODER  = 2;
  localparam int GATE_FLUSH    = 3;
  localparam int GATE_INTAKE   = 4;
  localparam int GATE_META     = 5;
  localparam int GATE_TRACKER  = 6;
  localparam int GATE_WB       = 7;
  localparam int GATE_STAGING  = 8;
  localparam int GATE_BANK0    = 9;

  // Instance of each gate, as it appears in a hierarchical name
  function automatic string gate_path(int gate);
    case (gate)
      GATE_APB:     return "u_apb.u_icg.u_cell";
      GATE_CDC:     return "u_cdc.u_icg.u_cell";
      GATE_ENCODER: return "u_encoder.u_icg.u_cell";
      GATE_FLUSH:   return "u_flush.u_icg.u_cell";
      GATE_INTAKE:  return "u_intake.u_icg.u_cell";
      GATE_META:    return "u_meta.u_icg.u_cell";
      GATE_TRACKER: return "u_tracker.u_icg.u_cell";
      GATE_WB:      return "u_wb.u_icg.u_cell";
      GATE_STAGING: return "u_staging.u_unit_icg.u_cell";
      default:      return $sformatf("u_staging.bank%0d_icg.u_cell", gate - GATE_BANK0);
    endcase
  endfunction

  // State shared by the checkers and the bench
  bit     armed;
  bit     idle          [GATES];
  int     gate_attached [GATES];
  longint gate_edges    [GATES];
  longint idle_edges    [GATES];
  int     macro_attached [BANKS];
  longint macro_edges    [BANKS];
  string  faults [$];
  int     fault_total;

  // Names with escaped identifiers are compared without their escapes
  function automatic string plain(string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    return result;
  endfunction

  function automatic bit contains(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int gate_of(string path);
    string name;
    name = plain(path);
    for (int gate = 0; gate < GATES; gate++)
      if (contains(name, gate_path(gate)))
        return gate;
    return -1;
  endfunction

  function automatic int bank_of(string path);
    string name;
    name = plain(path);
    for (int bank = 0; bank < BANKS; bank++)
      if (contains(name, $sformatf("u_staging.bank%0d_lo.", bank)) ||
          contains(name, $sformatf("u_staging.bank%0d_hi.", bank)))
        return bank;
    return -1;
  endfunction

  function automatic void report(string message);
    fault_total++;
    if (fault_total <= 30)
      faults.push_back(message);
  endfunction

endpackage
