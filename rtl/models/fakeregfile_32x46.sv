// ----------------------------------------------------------------------------
// fakeregfile_32x46.sv    Project simulation model of the 32x46 macro
// ----------------------------------------------------------------------------

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] memory [32];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Registered read
  // The output holds its last value while ren_in is 0.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Stored bit upsets
  // A line "INSTANCE ROW BIT CYCLE" of the file named by +upsets inverts BIT
  // of ROW at the end of CYCLE, in the model whose hierarchical name ends in
  // INSTANCE. Cycle 0 starts at the first rising edge of wclk. Without the
  // plusarg nothing changes. Yosys reads this model to list the state for
  // fault injection and cannot run file tasks, so it skips this part.
`ifndef SYNTHESIS
  string path = $sformatf("%m");
  int    upset_row[$];
  int    upset_bit[$];
  int    upset_cycle[$];
  int    edges = 0;

  // A flat netlist names the instance with one escaped name, whose levels
  // are joined by slashes (the flow's netlist) or by dots after a "u_"
  // prefix (sign-off's gate-level copy). Both count as the hierarchy.
  function automatic bit ends_with(string own, string tail);
    return own.len() >= tail.len() && own.substr(own.len() - tail.len(), own.len() - 1) == tail;
  endfunction

  function automatic bit ends_in(string instance_name);
    string own = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        own = {own, "."};
      else if (path[i] != "\\" && path[i] != " ")
        own = {own, path.substr(i, i)};
    return ends_with(own, {".", instance_name}) || ends_with(own, {".u_", instance_name});
  endfunction

  initial begin
    string list;
    string line;
    string instance_name;
    int    row;
    int    position;
    int    cycle;
    int    fields;
    int    number;
    int    handle;
    if ($value$plusargs("upsets=%s", list)) begin
      handle = $fopen(list, "r");
      if (handle == 0)
        $fatal(1, "fakeregfile_32x46: cannot open upset list %s", list);
      number = 0;
      while ($fgets(line, handle) > 0) begin
        number++;
        if (line.len() == 0 || line[0] == "#")
          continue;
        fields = $sscanf(line, "%s %d %d %d", instance_name, row, position, cycle);
        if (fields <= 0)
          continue;
        if (fields != 4 || row < 0 || row > 31 || position < 0 || position > 45 || cycle < 0)
          $fatal(1, "fakeregfile_32x46: %s line %0d is not INSTANCE ROW BIT CYCLE", list, number);
        if (ends_in(instance_name)) begin
          upset_row.push_back(row);
          upset_bit.push_back(position);
          upset_cycle.push_back(cycle);
        end
      end
      $fclose(handle);
    end
  end

  // The testbench keeps every upset clear of a write to its row in the same
  // edge, whose result would depend on the order of the two processes.
  always @(posedge wclk) begin
    foreach (upset_cycle[i]) begin
      if (upset_cycle[i] == edges - 1) begin
        memory[upset_row[i]][upset_bit[i]] <= ~memory[upset_row[i]][upset_bit[i]];
      end
    end
    edges <= edges + 1;
  end

  // Same-row collision
  // The macro leaves the read data undefined when one row is read and written
  // in one edge, so the design must never do it once reset has acted. The
  // assertion judges from the seventh rising edge (edges counts from 0): the
  // core reset, held low from power-up, reaches A's registers at the fourth
  // edge and B's at the sixth (two synchronizer stages, the delay stage and
  // B's two-cycle skew), so before the seventh the enables and addresses can
  // come from registers that hold their power-up values. The enables are
  // tested first, so unknown enables before reset do not fail the assertion.
  always @(posedge rclk) begin
    if (edges >= 6 && ren_in && wen_in) begin
      assert (!(ren_in && wen_in && raddr_in == waddr_in))
        else $error("fakeregfile_32x46: read and write of row %0d in the same edge", raddr_in);
    end
  end

  // An upset listed after the last cycle never took place.
  final begin
    foreach (upset_cycle[i])
      if (upset_cycle[i] > edges - 2)
        $error("fakeregfile_32x46: %s ended in cycle %0d, before the upset of row %0d bit %0d in cycle %0d",
               path, edges - 2, upset_row[i], upset_bit[i], upset_cycle[i]);
  end
`endif

endmodule
