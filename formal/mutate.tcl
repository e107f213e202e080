# ============================================================================
# mutate.tcl : RTL copies with one sign-off mutant applied
# ============================================================================

# Usage: tclsh formal/mutate.tcl MUTANT OUTPUT_FOLDER
#
# Writes the mutated unit as OUTPUT_FOLDER/MODULE_mutant.sv, with the module
# renamed MODULE_mutant, so that a harness can hold it beside the original.
# The gate section of exm.sv is cut out into exm_bank_gates.sv as well, with
# and without the mutant, because exm itself is too large for a proof.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh formal/mutate.tcl MUTANT OUTPUT_FOLDER"
  exit 2
}
lassign $argv mutant folder

set root [file dirname [file dirname [file normalize [info script]]]]

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

# Each entry: source file, module, original text, mutated text. The texts
# give Yosys's change as RTL. The numbers are those of the draw of signoff
# run --only mutants on signoff/exm.toml. Mutant 105 is one that the bench
# catches, and gate_closed a planted change that stops bank 1's clock for
# its own operations. Both serve the proofs' failing cases.
set table {
  97 {
    rtl/exm_ring_target.sv exm_ring_target
    {    if (take) begin
      access_address <= request_address;
      access_write   <= request_write;
      access_data    <= request_data;
    end}
    {    if (take) begin
      access_address <= request_address;
      access_data    <= request_data;
    end
    if (!take)
      access_write   <= request_write;}
  }
  105 {
    rtl/exm_ring_target.sv exm_ring_target
    {    if (access) begin
      response_data      <= read_data;
      response_status[1] <= read_status[1];
    end}
    {    if (access)
      response_data      <= read_data;
    response_status[1] <= response_status[1];}
  }
  28 {
    rtl/exm_core_insert.sv exm_core_insert
    {    if (state == BUILD) begin
      word_data[119:108] <= {age + {3'd0, port_lifetime}, port_oneshot};
      word_data[106:0]   <= {port_pattern, port_key & pattern_mask};}
    {    word_data[106:0] <= {port_pattern, port_key & pattern_mask};
    if (state == BUILD) begin
      word_data[119:108] <= {age + {3'd0, port_lifetime}, port_oneshot};}
  }
  21 {
    gates exm_bank_gates
    {  assign bank_gate_enable = bank_clock_enable | ~bank_rst_n | {BANKS{core_rst}};}
    {  assign bank_gate_enable = bank_clock_enable | (~bank_rst_n ^ 4'b0010) | {BANKS{core_rst}};}
  }
  gate_closed {
    gates exm_bank_gates
    {  assign bank_gate_enable = bank_clock_enable | ~bank_rst_n | {BANKS{core_rst}};}
    {  assign bank_gate_enable = (bank_clock_enable & 4'b1101) | ~bank_rst_n | {BANKS{core_rst}};}
  }
  25 {
    gates exm_bank_gates
    {  exm_clock_gate u_bank_gate3 (
    .clk         (clk),
    .enable      (bank_gate_enable[3]),
    .scan_enable (scan_en),}
    {  exm_clock_gate u_bank_gate3 (
    .clk         (clk),
    .enable      (bank_gate_enable[3]),
    .scan_enable (~scan_en),}
  }
}

if {![dict exists $table $mutant]} {
  puts stderr "mutate.tcl: no entry for mutant $mutant"
  exit 2
}
lassign [dict get $table $mutant] source module original mutated

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc count_of {text part} {
  set count 0
  set start 0
  while {[set found [string first $part $text $start]] >= 0} {
    incr count
    set start [expr {$found + 1}]
  }
  return $count
}

# ----------------------------------------------------------------------------
# Gate section of exm.sv
# ----------------------------------------------------------------------------

# The section between the rulers "Bank resets and clock gates" and "Bank
# partitions", with its three declarations turned into ports.
proc gate_section {root} {
  set text [read_text [file join $root rtl/exm.sv]]
  set ruler "  // [string repeat - 74]\n"
  set first [string first "${ruler}  // Bank resets and clock gates\n${ruler}" $text]
  set last  [string first "${ruler}  // Bank partitions\n" $text]
  if {$first < 0 || $last < $first} {
    puts stderr "mutate.tcl: gate section of rtl/exm.sv not found"
    exit 1
  }
  set section [string trimright [string range $text $first [expr {$last - 1}]]]
  foreach name {bank_rst_n bank_gate_enable bank_clk} {
    set declaration "  logic \[BANKS-1:0\] $name;\n"
    if {[count_of $section $declaration] != 1} {
      puts stderr "mutate.tcl: declaration of $name not found in the gate section"
      exit 1
    }
    set section [string map [list $declaration ""] $section]
  }
  return $section
}

proc gate_module {name section} {
  return "module $name
  import exm_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic \[BANKS-1:0\] bank_clock_enable,
  output logic \[BANKS-1:0\] bank_rst_n,
  output logic \[BANKS-1:0\] bank_gate_enable,
  output logic \[BANKS-1:0\] bank_clk
);

$section

endmodule
"
}

# ----------------------------------------------------------------------------
# Core lines that the gate harness writes again
# ----------------------------------------------------------------------------

# formal/mutant_gate.sv rebuilds exm_core's slot records, bank clock enables
# and read stages. Each line it follows must still stand in the RTL.
set mirrored {
  rtl/exm_core.sv {  localparam int B4     = 4;}
  rtl/exm_core.sv {  localparam int B5     = 5;}
  rtl/exm_core.sv {        record_banks[stage]       <= 4'd0;}
  rtl/exm_core.sv {        record_banks[stage]       <= previous_banks;}
  rtl/exm_core.sv {      bank_clock_enable[bank] = sweep_active || i_banks[bank];
      for (int stage = 1; stage <= B4; stage++)
        bank_clock_enable[bank] = bank_clock_enable[bank] || record_banks[stage][bank];}
  rtl/exm_core.sv {  assign b5_read        = record_lookup[B5] || record_insert_read[B5] || record_scan_read[B5];}
  rtl/exm_core.sv {    .b5_scan_read      (record_scan_read[B5]),}
  rtl/exm_core.sv {    .res_bucket           (res_bucket),}
  rtl/exm_core_merge.sv {    end else if (b5_read) begin
      c_hit           <= res_hit;
      c_valid         <= res_valid;
      c_corrected     <= res_corrected;
      c_uncorrectable <= res_uncorrectable;}
  rtl/exm_core_merge.sv {    if (b5_read) begin
      c_bucket  <= res_bucket;}
  rtl/exm_core_merge.sv {    if (b5_scan_read) begin
      c_rdata   <= res_rdata;}
  rtl/exm_core_locks.sv {    else if (b5_read)
      c_locked <= |entry_match;}
}

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------

file mkdir $folder

if {$source eq "gates"} {
  foreach {file line} $mirrored {
    if {[count_of [read_text [file join $root $file]] $line] != 1} {
      puts stderr "mutate.tcl: $file no longer holds a line that formal/mutant_gate.sv follows:\n$line"
      exit 1
    }
  }
  set text [gate_section $root]
  set origin "the gate section of rtl/exm.sv"
} else {
  set text [read_text [file join $root $source]]
  set origin $source
}

if {[count_of $text $original] != 1} {
  puts stderr "mutate.tcl: the text of mutant $mutant is not found exactly once in $origin"
  exit 1
}
set changed [string map [list $original $mutated] $text]

set banner "// Generated by formal/mutate.tcl from $origin; do not edit.\n"

if {$source eq "gates"} {
  write_text [file join $folder exm_bank_gates.sv] "$banner\n[gate_module exm_bank_gates $text]"
  write_text [file join $folder exm_bank_gates_mutant.sv] \
    "$banner// Mutant $mutant applied.\n\n[gate_module exm_bank_gates_mutant $changed]"
} else {
  if {[regsub -all -line "^module ${module}\\M" $changed "module ${module}_mutant" changed] != 1} {
    puts stderr "mutate.tcl: module header of $module not found in $source"
    exit 1
  }
  write_text [file join $folder ${module}_mutant.sv] "$banner// Mutant $mutant applied.\n\n$changed"
}

puts "mutant $mutant applied to $origin in $folder"
