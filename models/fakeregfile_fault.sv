package fakeregfile_fault;

  // a stuck read bit, set by the testbench to prove the BIST's compare
  bit stuck_enable = 1'b0;
  bit stuck_value = 1'b1;
  int unsigned stuck_bit = 0;

  // With stuck_macro empty and stuck_index at -1 the bit is stuck in every word of every macro.
  // Otherwise stuck_macro is the end of one macro's instance path, written as plain() gives it, and
  // stuck_scope, if set, must appear in the path before it. A flattened netlist may rename the
  // instances above the macro (u_g_cluster[5] for g_cluster[5], u_u_bank for u_bank), so the
  // scope is matched anywhere and the end is kept short.
  string stuck_macro = "";
  string stuck_scope = "";
  int stuck_index = -1;
  int unsigned stuck_reads = 0;

  // instance path without the escapes of netlist names
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) != "\\" && path.getc(i) != " ") result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit stuck_here(string path, int index);
    int start;
    if (stuck_index >= 0 && index != stuck_index) return 1'b0;
    if (stuck_macro != "") begin
      start = path.len() - stuck_macro.len();
      if (start < 0 || path.substr(start, path.len() - 1) != stuck_macro) return 1'b0;
      if (start > 0 && path.getc(start - 1) != ".") return 1'b0;
      if (stuck_scope != "" && !contains(path.substr(0, start - 1), stuck_scope)) return 1'b0;
    end
    stuck_reads++;
    return 1'b1;
  endfunction

endpackage
