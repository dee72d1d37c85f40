# A small design for the budget check, written to TEST_DIR: a partition with
# a register behind every port group and a top with four copies of it, a
# reset synchronizer and tree, a fan-out register with one tied bit, an
# issue gate, shuffle and release registers, and pass-through ports.
set dir $::env(TEST_DIR)
file mkdir $dir
set cell _ASAP7_75t_R

proc write_file { name text } {
  global dir
  set handle [open $dir/$name w]
  puts -nonewline $handle $text
  close $handle
}

proc spef { design nets } {
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"0\"\n*VENDOR \"none\"\n"
  append text "*PROGRAM \"none\"\n*VERSION \"0\"\n*DESIGN_FLOW \"NETLIST_TYPE_VERILOG\"\n"
  append text "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*NAME_MAP\n"
  set index 0
  foreach {net cap pins} $nets {
    append text "*[incr index] $net\n"
  }
  set index 0
  foreach {net cap pins} $nets {
    incr index
    append text "\n*D_NET *$index $cap\n*CONN\n"
    foreach {pin direction} $pins {
      append text "*I $pin $direction\n"
    }
    append text "*CAP\n1 *$index:1 $cap\n*END\n"
  }
  return $text
}

# PARTITION
set inputs {scan_in 2 op_valid 1 op_data 2 op_const 2 shf_credit 1 shf_in_valid 1 shf_in_data 2
  ls_out_credit 1 ls_in_valid 1 ls_in_data 2 ls_peer_up 1}
set outputs {scan_out 2 rel_valid 1 rel_tag 2 shf_out_valid 1 shf_out_data 2 ls_out_valid 1
  ls_out_data 2 ls_in_credit 1 ls_up 1 fault_lost 1 evt_bank_wait 1}
set names [concat core_clk core_rst_n scan_en op_ready [dict keys $inputs] [dict keys $outputs]]
set text "module spb_part ([join $names {, }]);\n"
append text "  input core_clk;\n  input core_rst_n;\n  input scan_en;\n  output op_ready;\n"
foreach {kind ports} [list input $inputs output $outputs] {
  dict for {name width} $ports {
    append text "  $kind [expr { $width > 1 ? "\[[expr { $width - 1 }]:0\] " : "" }]$name;\n"
  }
}
append text "  wire clock_mid, clock_leaf, reset_q, ready_d;\n"
append text "  BUFx4$cell clock_root (.A(core_clk), .Y(clock_mid));\n"
append text "  BUFx4$cell clock_branch (.A(clock_mid), .Y(clock_leaf));\n"
append text "  DFFHQNx1$cell reset_reg (.CLK(clock_leaf), .D(core_rst_n), .QN(reset_q));\n"
append text "  AND2x2$cell ready_gate (.A(core_rst_n), .B(reset_q), .Y(ready_d));\n"
append text "  DFFHQNx1$cell ready_reg (.CLK(clock_leaf), .D(ready_d), .QN(op_ready));\n"
set index 0
dict for {name width} $inputs {
  for { set bit 0 } { $bit < $width } { incr bit } {
    set pin [expr { $width > 1 ? "$name\[$bit\]" : $name }]
    append text "  DFFHQNx1$cell in_reg[incr index] (.CLK(clock_leaf), .D($pin), .QN());\n"
  }
}
dict for {name width} $outputs {
  for { set bit 0 } { $bit < $width } { incr bit } {
    set pin [expr { $width > 1 ? "$name\[$bit\]" : $name }]
    append text "  DFFHQNx1$cell out_reg[incr index] (.CLK(clock_leaf), .D(reset_q), .QN($pin));\n"
  }
}
append text "endmodule\n"
write_file spb_part.v $text
write_file spb_part.spef [spef spb_part {ready_d 0.5 {ready_gate:Y O ready_reg:D I}}]

# TOP
set load_store {out_valid 1 out_data 2 out_credit 1 in_valid 1 in_data 2 in_credit 1 up 1 peer_up 1}
set directions {out_valid output out_data output out_credit input in_valid input in_data input
  in_credit output up output peer_up input}
set names {core_clk core_rst_n scan_en scan_in scan_out op_valid op_data}
for { set p 0 } { $p < 4 } { incr p } {
  foreach name [dict keys $load_store] {
    lappend names ls${p}_$name
  }
}
set text "module spb ([join $names {, }]);\n"
append text "  input core_clk;\n  input core_rst_n;\n  input scan_en;\n  input \[7:0\] scan_in;\n"
append text "  output \[7:0\] scan_out;\n  input op_valid;\n  input \[1:0\] op_data;\n"
for { set p 0 } { $p < 4 } { incr p } {
  dict for {name width} $load_store {
    append text "  [dict get $directions $name] [expr { $width > 1 ? {[1:0] } : {} }]ls${p}_$name;\n"
  }
}
append text "  wire clock_root_out, clock_top, sync_first, reset_q, reset_a, reset_b, reset_c, zero;\n"
append text "  wire data_q, valid_q, const0_q, const1_q, ready_all, issue, xbar_valid, xbar_credit, status;\n"
append text "  wire \[3:0\] clock_part, ready, shf_valid, rel_valid, fault, event;\n"
append text "  wire \[7:0\] shf_data, xbar_data, rel_tag;\n"
append text "  BUFx4$cell clock_root (.A(core_clk), .Y(clock_root_out));\n"
append text "  BUFx4$cell clock_branch (.A(clock_root_out), .Y(clock_top));\n"
for { set p 0 } { $p < 4 } { incr p } {
  append text "  BUFx4$cell clock_part$p (.A(core_clk), .Y(clock_part\[$p\]));\n"
}
append text "  DFFHQNx1$cell sync_stage1 (.CLK(clock_top), .D(core_rst_n), .QN(sync_first));\n"
append text "  DFFHQNx1$cell sync_stage2 (.CLK(clock_top), .D(sync_first), .QN(reset_q));\n"
append text "  BUFx2$cell reset_tree0 (.A(reset_q), .Y(reset_a));\n"
append text "  BUFx2$cell reset_tree1 (.A(reset_a), .Y(reset_b));\n"
append text "  BUFx2$cell reset_tree2 (.A(reset_b), .Y(reset_c));\n"
append text "  TIELOx1$cell op_zero (.L(zero));\n"
append text "  DFFHQNx1$cell fanout_data (.CLK(clock_top), .D(op_data\[0\]), .QN(data_q));\n"
append text "  DFFHQNx1$cell fanout_const0 (.CLK(clock_top), .D(op_data\[1\]), .QN(const0_q));\n"
append text "  DFFHQNx1$cell fanout_const1 (.CLK(clock_top), .D(data_q), .QN(const1_q));\n"
append text "  DFFHQNx1$cell fanout_valid (.CLK(clock_top), .D(op_valid), .QN(valid_q));\n"
append text "  AND4x1$cell ready_gate (.A(ready\[0\]), .B(ready\[1\]), .C(ready\[2\]), .D(ready\[3\]), .Y(ready_all));\n"
append text "  AND2x2$cell issue_gate (.A(ready_all), .B(valid_q), .Y(issue));\n"
append text "  DFFHQNx1$cell crossbar_valid (.CLK(clock_top), .D(shf_valid\[0\]), .QN(xbar_valid));\n"
append text "  DFFHQNx1$cell crossbar_credit (.CLK(clock_top), .D(shf_valid\[1\]), .QN(xbar_credit));\n"
for { set i 0 } { $i < 8 } { incr i } {
  append text "  DFFHQNx1$cell crossbar_data$i (.CLK(clock_top), .D(shf_data\[[expr { ($i + 2) % 8 }]\]), .QN(xbar_data\[$i\]));\n"
  append text "  DFFHQNx1$cell staging$i (.CLK(clock_top), .D(shf_data\[$i\]), .QN());\n"
  append text "  DFFHQNx1$cell release_tag$i (.CLK(clock_top), .D(rel_tag\[$i\]), .QN());\n"
}
for { set p 0 } { $p < 4 } { incr p } {
  append text "  DFFHQNx1$cell release_valid$p (.CLK(clock_top), .D(rel_valid\[$p\]), .QN());\n"
  append text "  DFFHQNx1$cell staging_valid$p (.CLK(clock_top), .D(shf_valid\[$p\]), .QN());\n"
}
append text "  AO22x1$cell status_set (.A1(fault\[0\]), .A2(event\[0\]), .B1(fault\[3\]), .B2(event\[3\]), .Y(status));\n"
append text "  DFFHQNx1$cell status_reg (.CLK(clock_top), .D(status), .QN());\n"
foreach p {1 2} {
  append text "  DFFHQNx1$cell fault_reg$p (.CLK(clock_top), .D(fault\[$p\]), .QN());\n"
  append text "  DFFHQNx1$cell event_reg$p (.CLK(clock_top), .D(event\[$p\]), .QN());\n"
}
for { set p 0 } { $p < 4 } { incr p } {
  set high [expr { 2 * $p + 1 }]
  set low [expr { 2 * $p }]
  set pins [list core_clk "clock_part\[$p\]" core_rst_n reset_c scan_en scan_en \
    scan_in "scan_in\[$high:$low\]" scan_out "scan_out\[$high:$low\]" \
    op_valid issue op_data "{zero, data_q}" op_const "{const1_q, const0_q}" op_ready "ready\[$p\]" \
    rel_valid "rel_valid\[$p\]" rel_tag "rel_tag\[$high:$low\]" \
    shf_out_valid "shf_valid\[$p\]" shf_out_data "shf_data\[$high:$low\]" \
    shf_credit xbar_credit shf_in_valid xbar_valid shf_in_data "xbar_data\[$high:$low\]" \
    fault_lost "fault\[$p\]" evt_bank_wait "event\[$p\]"]
  foreach name [dict keys $load_store] {
    lappend pins ls_$name ls${p}_$name
  }
  append text "  spb_part u_part$p ([join [lmap {pin net} $pins { string cat .$pin ($net) }] {, }]);\n"
}
append text "endmodule\n"
write_file spb.v $text
write_file spb.spef [spef spb {
  reset_c 30 {reset_tree2:Y O u_part0:core_rst_n I u_part1:core_rst_n I u_part2:core_rst_n I u_part3:core_rst_n I}
  issue 12 {issue_gate:Y O u_part0:op_valid I u_part1:op_valid I u_part2:op_valid I u_part3:op_valid I}
}]
