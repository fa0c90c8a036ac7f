package lsu_floorplan;

  // bank 2r+c stands in column c and row r of the north leg. Banks 6 and 7 form one
  // group because they share the route along the notch border.
  parameter int GROUPS = 3;

  function automatic int group_of(input int bank);
    if (bank >= 6) begin
      group_of = 2;
    end else begin
      group_of = bank % 2;
    end
  endfunction

endpackage
