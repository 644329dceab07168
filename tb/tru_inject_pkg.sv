// SRAM fault injection and clock probes

package tru_inject_pkg;

  // request set by the testbench
  bit inject_armed = 1'b0;
  string inject_site [4] = '{"", "", "", ""};
  int unsigned inject_row = 0;
  logic [63:0] inject_mask = '0;

  // record of the last injection
  int unsigned inject_count = 0;
  string inject_path = "";

  // ask for one flip in the macro whose path holds every site substring
  function automatic void request(input string site0, input string site1, input string site2, input string site3,
                                  input int unsigned row, input logic [63:0] mask);
    inject_site[0] = site0;
    inject_site[1] = site1;
    inject_site[2] = site2;
    inject_site[3] = site3;
    inject_row = row;
    inject_mask = mask;
    inject_armed = 1'b1;
  endfunction

  // disarm after a flip
  function automatic void record(input string path);
    inject_armed = 1'b0;
    inject_count = inject_count + 1;
    inject_path = path;
  endfunction

  // clock edges seen by the macros of each slice
  int unsigned slice_macros [4] = '{0, 0, 0, 0};
  longint unsigned slice_clock_edges [4] = '{0, 0, 0, 0};
  realtime slice_clock_last [4] = '{-1.0, -1.0, -1.0, -1.0};

  // find a substring
  function automatic bit contains(input string text, input string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // match a macro path against every site substring
  function automatic bit site_matches(input string path);
    for (int i = 0; i < 4; i++) begin
      if (!contains(path, inject_site[i]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // name the slice that holds a macro path, or -1
  function automatic int slice_of(input string path);
    for (int slice = 0; slice < 4; slice++) begin
      if (contains(path, $sformatf("u_slice%0d", slice)))
        return slice;
    end
    return -1;
  endfunction

  // count one slice clock edge, whichever of its macros reports it first
  // The caller passes the time, because Icarus cannot take $realtime in a package function.
  function automatic void note_clock(input int slice, input realtime now);
    if (slice_clock_last[slice] != now) begin
      slice_clock_last[slice] = now;
      slice_clock_edges[slice] = slice_clock_edges[slice] + 1;
    end
  endfunction

endpackage
