  // One instance, named by its path, stores one bit stuck at 1.
  logic [$bits(wd_in)-1:0] stuck_mask = '0;

  initial begin
    string path;
    string target;
    int position;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target) && $value$plusargs("stuck_bit=%d", position) &&
        path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target) begin
      stuck_mask[position] = 1'b1;
      $display("NETSIM stuck bit %0d at 1 in %s", position, path);
    end
  end

