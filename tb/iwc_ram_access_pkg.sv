package iwc_ram_access_pkg;

  // Tag macro accesses by instance path, counted by the macro model
  int unsigned enables [string];       // edges with ce_in at 1
  int unsigned writes [string][int];   // writes by address

  function automatic void enrol(string path);
    enables[path] = 0;
  endfunction

  function automatic void count(string path, bit write, int address);
    enables[path]++;
    if (write) writes[path][address]++;
  endfunction

  function automatic int unsigned writes_at(string path, int address);
    if (!writes.exists(path) || !writes[path].exists(address)) return 0;
    return writes[path][address];
  endfunction

  function automatic void clear(string path);
    enables[path] = 0;
    writes.delete(path);
  endfunction

endpackage
