package gating_check_pkg;

  localparam longint FAILURES_SHOWN = 20;

  class clock_record;
    string group;
    string name;
    longint open_cycles;
    longint closed_cycles;
    longint shift_cycles;
    longint shift_enabled_cycles;
    longint unknown_cycles;
    longint failures;

    function new(string group, string name);
      this.group = group;
      this.name = name;
    endfunction
  endclass

  clock_record records[$];
  longint failures;
  bit reported;

  function automatic clock_record add(string group, string name);
    clock_record record;
    record = new(group, name);
    records.push_back(record);
    return record;
  endfunction

  function automatic void fail(clock_record record, string message);
    record.failures++;
    failures++;
    if (failures <= FAILURES_SHOWN) $display("GATING FAIL %s: %s", record.name, message);
    if (failures == FAILURES_SHOWN + 1) $display("GATING FAIL (further failures not shown)");
  endfunction

  // scope of an instance path, without its last name
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") return path.substr(0, i - 1);
    end
    return "";
  endfunction

  function automatic string without_prefix(string name, string prefix);
    if (name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      return name.substr(prefix.len(), name.len() - 1);
    return name;
  endfunction

  // generate and array indices removed, so that all copies of a bank share one kind
  function automatic string kind_of(string name);
    string kind;
    bit in_index;
    kind = "";
    in_index = 0;
    foreach (name[i]) begin
      if (name[i] == "[") in_index = 1;
      else if (name[i] == "]") in_index = 0;
      else if (!in_index) kind = {kind, string'(name[i])};
    end
    return kind;
  endfunction

  function automatic void report(string design_path);
    longint kind_clocks [string];
    longint kind_open [string];
    longint kind_closed [string];
    longint kind_shift [string];
    longint bank_clocks [string];
    longint bank_open [string];
    longint bank_closed [string];
    longint bank_shift [string];
    longint bank_failures [string];
    longint gates;
    longint gates_open;
    longint gates_closed;
    longint sram_pins;
    longint sram_open;
    longint sram_closed;
    longint banks;
    longint banks_open;
    longint banks_closed;
    longint shift;
    longint unknown;
    longint cycles;
    string prefix;
    string name;
    string kind;

    gates = 0;
    gates_open = 0;
    gates_closed = 0;
    sram_pins = 0;
    sram_open = 0;
    sram_closed = 0;
    banks = 0;
    banks_open = 0;
    banks_closed = 0;
    shift = 0;
    unknown = 0;
    cycles = 0;
    prefix = {design_path, "."};
    foreach (records[r]) begin
      clock_record record;
      record = records[r];
      name = without_prefix(record.name, prefix);
      kind = kind_of(name);
      if (record.group == "bank") begin
        if (!bank_clocks.exists(kind)) begin
          bank_clocks[kind] = 0;
          bank_open[kind] = 0;
          bank_closed[kind] = 0;
          bank_shift[kind] = 0;
          bank_failures[kind] = 0;
        end
        bank_clocks[kind] += 1;
        bank_open[kind] += record.open_cycles;
        bank_closed[kind] += record.closed_cycles;
        bank_shift[kind] += record.shift_cycles;
        bank_failures[kind] += record.failures;
        banks++;
        banks_open += record.open_cycles;
        banks_closed += record.closed_cycles;
      end else begin
        if (!kind_clocks.exists(kind)) begin
          kind_clocks[kind] = 0;
          kind_open[kind] = 0;
          kind_closed[kind] = 0;
          kind_shift[kind] = 0;
        end
        kind_clocks[kind] += 1;
        kind_open[kind] += record.open_cycles;
        kind_closed[kind] += record.closed_cycles;
        kind_shift[kind] += record.shift_cycles;
      end
      if (record.group == "sram") begin
        sram_pins++;
        sram_open += record.open_cycles;
        sram_closed += record.closed_cycles;
        $display("gating sram %s open %0d closed %0d shift %0d failures %0d", name,
                 record.open_cycles, record.closed_cycles, record.shift_cycles, record.failures);
      end else if (record.group == "gate") begin
        gates++;
        gates_open += record.open_cycles;
        gates_closed += record.closed_cycles;
      end
      shift += record.shift_cycles;
      unknown += record.unknown_cycles;
      if (record.open_cycles + record.closed_cycles + record.unknown_cycles > cycles)
        cycles = record.open_cycles + record.closed_cycles + record.unknown_cycles;
    end

    foreach (kind_clocks[k])
      $display("gating kind %s clocks %0d open %0d closed %0d shift %0d", k, kind_clocks[k],
               kind_open[k], kind_closed[k], kind_shift[k]);

    foreach (bank_clocks[k])
      $display("gating bank %s clocks %0d open %0d closed %0d shift %0d failures %0d", k, bank_clocks[k],
               bank_open[k], bank_closed[k], bank_shift[k], bank_failures[k]);

    if (gates == 0 || sram_pins == 0 || banks == 0) begin
      failures++;
      $display("GATING FAIL (no clock gate, SRAM wrapper or bank condition was checked)");
    end

    $display("GATING %s: %0d gates open %0d closed %0d, %0d SRAM clock pins open %0d closed %0d, %0d bank conditions open %0d closed %0d, %0d cycles, %0d in shift, %0d unknown, %0d failures",
             failures == 0 ? "PASS" : "FAIL", gates, gates_open, gates_closed, sram_pins, sram_open,
             sram_closed, banks, banks_open, banks_closed, cycles, shift, unknown, failures);
    reported = 1;
  endfunction

endpackage

module gated_clock_check #(
  parameter string GROUP = "gate",
  parameter string PIN = "gated_clk"
) (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  gating_check_pkg::clock_record record;

  initial record = gating_check_pkg::add(GROUP, {gating_check_pkg::parent($sformatf("%m")), ".", PIN});

  // enables as the end of the low phase leaves them
  logic enable_latched;
  logic test_enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
      test_enable_latched = test_enable;
    end
  end

  // Everything is judged half a cycle after the edge, at the falling edge of
  // clk, because in a zero-delay simulation the gated clock rises in the same
  // time step as clk and the order of the two events within it is free.
  logic enable_at_edge;
  logic test_enable_at_edge;
  realtime clk_rise;
  realtime clk_fall;
  realtime gated_rise;
  realtime gated_fall;
  int rises;
  bit last_cycle_pulsed;

  always @(posedge gated_clk) begin
    rises++;
    gated_rise = $realtime;
  end

  always @(negedge gated_clk) begin
    gated_fall = $realtime;
  end

  always @(posedge clk) begin
    if (last_cycle_pulsed) begin
      assert (gated_fall == clk_fall)
        else gating_check_pkg::fail(record, $sformatf("pulse of the cycle ending at %0.3f ns fell at %0.3f ns, not with clk at %0.3f ns",
                                                      clk_rise, gated_fall, clk_fall));
    end
    last_cycle_pulsed = 0;
    clk_rise = $realtime;
    enable_at_edge = enable_latched;
    test_enable_at_edge = test_enable_latched;
  end

  always @(negedge clk) begin
    clk_fall = $realtime;
    if ($isunknown(enable_at_edge | test_enable_at_edge)) begin
      record.unknown_cycles++;
    end else begin
      assert (rises == ((enable_at_edge | test_enable_at_edge) ? 1 : 0))
        else gating_check_pkg::fail(record, $sformatf("cycle ending at %0.3f ns: enable %b, test enable %b, pulses %0d",
                                                      clk_rise, enable_at_edge, test_enable_at_edge, rises));
      if (rises > 0) begin
        assert (gated_rise == clk_rise)
          else gating_check_pkg::fail(record, $sformatf("rose at %0.3f ns, not with clk at %0.3f ns", gated_rise, clk_rise));
      end
      if (enable_at_edge | test_enable_at_edge) record.open_cycles++;
      else record.closed_cycles++;
      if (test_enable_at_edge) record.shift_cycles++;
      if (test_enable_at_edge && enable_at_edge) record.shift_enabled_cycles++;
    end
    last_cycle_pulsed = rises > 0;
    rises = 0;
  end

endmodule

module gating_summary;

  // a bench that judges the records itself reports before it ends
  final if (!gating_check_pkg::reported) gating_check_pkg::report(gating_check_pkg::parent($sformatf("%m")));

endmodule

bind clock_gate gated_clock_check #(
  .GROUP ("gate"),
  .PIN   ("gated_clk")
) u_gated_clk_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);

// the macro's clock is held to the access, not to the gate's own enable
bind sram_1r1w_128x64 gated_clock_check #(
  .GROUP ("sram"),
  .PIN   ("u_macro.rclk")
) u_read_clock_check (
  .clk         (clk),
  .enable      (read_enable | write_enable),
  .test_enable (scan_en),
  .gated_clk   (u_macro.rclk)
);

bind sram_1r1w_128x64 gated_clock_check #(
  .GROUP ("sram"),
  .PIN   ("u_macro.wclk")
) u_write_clock_check (
  .clk         (clk),
  .enable      (read_enable | write_enable),
  .test_enable (scan_en),
  .gated_clk   (u_macro.wclk)
);

// Each bank's clock is also held to the load condition built from the
// signals of its own module, so an enable pin tied open at the gate is seen.
`define BANK_CHECK(MODULE, INSTANCE, CLOCK, CONDITION) \
  bind MODULE gated_clock_check #( \
    .GROUP ("bank"), \
    .PIN   (`"CLOCK`") \
  ) INSTANCE ( \
    .clk         (clk), \
    .enable      (CONDITION), \
    .test_enable (scan_en), \
    .gated_clk   (CLOCK) \
  );

// crossbar input register and err marks
`BANK_CHECK(input_unit, u_xbar_clk_check, xbar_clk, |req_valid)
`BANK_CHECK(input_unit, u_err_clk_check, err_clk, |sram_write)

// staging entries
`BANK_CHECK(input_unit, u_stage_0_0_check, g_stage[0].g_entry[0].entry_clk, stage_in_valid[0] & stage_write_select[0][0])
`BANK_CHECK(input_unit, u_stage_0_1_check, g_stage[0].g_entry[1].entry_clk, stage_in_valid[0] & stage_write_select[0][1])
`BANK_CHECK(input_unit, u_stage_0_2_check, g_stage[0].g_entry[2].entry_clk, stage_in_valid[0] & stage_write_select[0][2])
`BANK_CHECK(input_unit, u_stage_1_0_check, g_stage[1].g_entry[0].entry_clk, stage_in_valid[1] & stage_write_select[1][0])
`BANK_CHECK(input_unit, u_stage_1_1_check, g_stage[1].g_entry[1].entry_clk, stage_in_valid[1] & stage_write_select[1][1])
`BANK_CHECK(input_unit, u_stage_1_2_check, g_stage[1].g_entry[2].entry_clk, stage_in_valid[1] & stage_write_select[1][2])

// Output queue entries are listed for OQ_DEPTH 4, the depth that the bench
// builds. At another depth the build fails or the bank count differs.
`BANK_CHECK(output_unit, u_entry_0_0_check, g_vc[0].g_entry[0].entry_clk, write && !write_vc && write_pointer[0][0])
`BANK_CHECK(output_unit, u_entry_0_1_check, g_vc[0].g_entry[1].entry_clk, write && !write_vc && write_pointer[0][1])
`BANK_CHECK(output_unit, u_entry_0_2_check, g_vc[0].g_entry[2].entry_clk, write && !write_vc && write_pointer[0][2])
`BANK_CHECK(output_unit, u_entry_0_3_check, g_vc[0].g_entry[3].entry_clk, write && !write_vc && write_pointer[0][3])
`BANK_CHECK(output_unit, u_entry_1_0_check, g_vc[1].g_entry[0].entry_clk, write && write_vc && write_pointer[1][0])
`BANK_CHECK(output_unit, u_entry_1_1_check, g_vc[1].g_entry[1].entry_clk, write && write_vc && write_pointer[1][1])
`BANK_CHECK(output_unit, u_entry_1_2_check, g_vc[1].g_entry[2].entry_clk, write && write_vc && write_pointer[1][2])
`BANK_CHECK(output_unit, u_entry_1_3_check, g_vc[1].g_entry[3].entry_clk, write && write_vc && write_pointer[1][3])

// counters
`BANK_CHECK(output_unit, u_flit_0_check, g_count[0].flit_clk, !rst_n || flit_count_clear[0] || sent[0])
`BANK_CHECK(output_unit, u_flit_1_check, g_count[1].flit_clk, !rst_n || flit_count_clear[1] || sent[1])
`BANK_CHECK(output_unit, u_stall_0_check, g_count[0].stall_clk, !rst_n || stall_count_clear[0] || stall[0])
`BANK_CHECK(output_unit, u_stall_1_check, g_count[1].stall_clk, !rst_n || stall_count_clear[1] || stall[1])

// AXI4-Lite domain
`BANK_CHECK(axi_clock_gate, u_axi_clk_check, axi_clk, axi_tick)

`undef BANK_CHECK

bind ft_node gating_summary u_gating_summary ();
