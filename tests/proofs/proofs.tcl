# yosys -c tests/proofs/proofs.tcl, from the repository's root (make proofs)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set proofs $root/tests/proofs
set out $root/build/proofs
file mkdir $out

# writes a copy of a module's file with one line changed and the module renamed to NAME_changed
proc change {source module line changed copy} {
  set file [open $source]
  set text [read $file]
  close $file
  set first [string first $line $text]
  if {$first < 0 || [string first $line $text [expr {$first + 1}]] >= 0} {
    error "proofs: '$line' is not found exactly once in $source"
  }
  set file [open $copy w]
  puts -nonewline $file [string map [list $line $changed "module $module (" "module ${module}_changed ("] $text]
  close $file
}

# writes a copy of a file with each text of a list of pairs, found exactly once, replaced by its pair
proc rewrite {source copy replacements} {
  set file [open $source]
  set text [read $file]
  close $file
  foreach {from to} $replacements {
    set first [string first $from $text]
    if {$first < 0 || [string first $from $text [expr {$first + 1}]] >= 0} {
      error "proofs: '$from' is not found exactly once in $source"
    }
  }
  set file [open $copy w]
  puts -nonewline $file [string map $replacements $text]
  close $file
}

# expect is equal (proved, sat -verify) or differ (a difference found, sat -falsify); either
# fails on a time-out, so an undecided proof never passes
proc check {name expect top files parameters conditions} {
  yosys design -reset
  yosys read_slang {*}$files --top $top {*}$parameters
  yosys proc
  yosys flatten
  yosys opt_clean
  set mode [expr {$expect eq "equal" ? "-verify" : "-falsify"}]
  set start [clock seconds]
  yosys sat -seq 6 -set-init-zero {*}$conditions -prove differ 0 -timeout 120 -show-inputs -show-outputs $mode $top
  puts "proofs: $name: $expect, as expected ([expr {[clock seconds] - $start}] s)"
}

# bank 1, bit 74 of the first beat's operand (lane 2, bit 10), and bit 87 (lane 2, bit 23)
set adder $root/rtl/egu_fp_add.sv
set files [list $adder $proofs/egu_proof_operand.sv]
check operand_bit74 equal egu_proof_operand $files [list -G "CHANGED=32'h80000400"] {}
check operand_bit87 differ egu_proof_operand $files [list -G "CHANGED=32'h80800000"] {}

# lane 3 of bank 3, bit 0 of the count of s2_total[1:0] (counts 26 and 27) where the level-2
# merge takes it, and the same bit of s2_total[3:2] (counts 24 and 25)
set merge {count[k][g] = empty[k - 1][2 * g] ? (count[k - 1][2 * g + 1] | 5'(1 << (k - 1))) : count[k - 1][2 * g];}
change $adder egu_fp_add $merge \
  {count[k][g] = empty[k - 1][2 * g] ? ((count[k - 1][2 * g + 1] ^ 5'(k == 2 && g == 6)) | 5'(1 << (k - 1))) : count[k - 1][2 * g];} \
  $out/egu_fp_add_count_low.sv
change $adder egu_fp_add $merge \
  {count[k][g] = empty[k - 1][2 * g] ? (count[k - 1][2 * g + 1] | 5'(1 << (k - 1))) : (count[k - 1][2 * g] ^ 5'(k == 2 && g == 6));} \
  $out/egu_fp_add_count_high.sv

# revision 1's count of free entries, a balanced tree, against the serial thermometer of the
# frozen module at the same reserve; the serial form with a reserve of 3 differs
set admit $root/build/eco/rev1/rtl/egu_bank_admit.sv
if {![file exists $admit]} {
  error "proofs: $admit is missing (make eco-rev1-source)"
}
set serial $root/rtl/egu_bank_admit.sv
set files [list $admit $out/egu_bank_admit_serial.sv $proofs/egu_proof_reserve.sv]
rewrite $serial $out/egu_bank_admit_serial.sv [list "module egu_bank_admit (" "module egu_bank_admit_changed (" \
  "localparam int RESERVE = 0;" "localparam int RESERVE = 2;"]
check reserve_tree_serial equal egu_proof_reserve $files {} {}
rewrite $serial $out/egu_bank_admit_serial.sv [list "module egu_bank_admit (" "module egu_bank_admit_changed (" \
  "localparam int RESERVE = 0;" "localparam int RESERVE = 3;"]
check reserve_tree_serial_3 differ egu_proof_reserve $files {} {}

# unbounded proofs of sequential changes: the miter's output bad is checked from zeros by ABC's
# property-directed reachability after its register correspondence, with clk2fflogic turning the
# clock gates into logic; undefined constants are zeroed first, the same in both copies, so that
# no optimization can pick them apart; equal needs "Property proved", differ a failing frame, and
# anything else (a time-out or an undecided property) fails
proc reach {name expect top files parameters} {
  global out
  yosys design -reset
  yosys read_slang {*}$files --top $top {*}$parameters
  yosys proc
  yosys flatten
  yosys setundef -zero
  yosys clk2fflogic
  yosys opt
  yosys techmap
  yosys dffunmap
  yosys aigmap
  yosys zinit -all
  yosys tee -q write_aiger -zinit $out/$name.aig
  set start [clock seconds]
  set result [exec yosys-abc -c "read_aiger $out/$name.aig; strash; &get; &scorr; &put; pdr -T 60"]
  set seconds [expr {[clock seconds] - $start}]
  if {$expect eq "equal" && [string match "*Property proved*" $result]} {
    puts "proofs: $name: equal, as expected ($seconds s)"
  } elseif {$expect eq "differ" && [regexp {asserted in frame [0-9]+} $result]} {
    puts "proofs: $name: differ, as expected ($seconds s)"
  } else {
    error "proofs: $name: expected $expect, ABC reported: $result"
  }
}

# the adder's count proofs by reachability, which takes about a second where the six-cycle SAT
# proof took two minutes
reach count_low equal egu_proof_count [list $adder $out/egu_fp_add_count_low.sv $proofs/egu_proof_count.sv] {}
reach count_high differ egu_proof_count [list $adder $out/egu_fp_add_count_high.sv $proofs/egu_proof_count.sv] {}

# revision 1's admission by reachability, since the patch selects last_port's next value with
# the count's result; last_port loaded from the outcome with new rows allowed differs
rewrite $serial $out/egu_bank_admit_serial.sv [list "module egu_bank_admit (" "module egu_bank_admit_changed (" \
  "localparam int RESERVE = 0;" "localparam int RESERVE = 2;"]
reach reserve_select_serial equal egu_proof_reserve [list $admit $out/egu_bank_admit_serial.sv $proofs/egu_proof_reserve.sv] {}
rewrite $serial $out/egu_bank_admit_serial.sv [list "localparam int RESERVE = 0;" "localparam int RESERVE = 2;"]
rewrite $admit $out/egu_bank_admit_select.sv [list "module egu_bank_admit (" "module egu_bank_admit_changed (" \
  {last_port <= new_allowed ? next_port[1] : next_port[0];} {last_port <= next_port[1];}]
reach reserve_select_port differ egu_proof_reserve [list $out/egu_bank_admit_serial.sv $out/egu_bank_admit_select.sv $proofs/egu_proof_reserve.sv] {}

# the row table with its entry states as an output, which the proofs' assumptions read
proc probed {source copy module replacements} {
  rewrite $source $copy [concat [list "module egu_row_table (\n" "module $module (\n  output logic \[15:0\]\[1:0\] probe_state,\n" \
    "\nendmodule" "\n  assign probe_state = state;\n\nendmodule"] $replacements]
}

set table $root/rtl/egu_row_table.sv
set files [list $out/egu_row_table.sv $out/egu_row_table_changed.sv $proofs/egu_proof_table.sv]
probed $table $out/egu_row_table.sv egu_row_table {}

# slot 14's start count with bit 1 of its decrement zeroed. Revision 1 never allocates slot 14, so
# never picks it; the same change in slot 13 differs under that assumption.
set decrement {starts_left[slot] <= starts_left[slot] - 8'd1;}
probed $table $out/egu_row_table_changed.sv egu_row_table_changed \
  [list $decrement {starts_left[slot] <= (starts_left[slot] - 8'd1) & ((slot == 14) ? 8'hfd : 8'hff);}]
reach start_count_slot14 equal egu_proof_table $files [list -G ASSUME=1]
probed $table $out/egu_row_table_changed.sv egu_row_table_changed \
  [list $decrement {starts_left[slot] <= (starts_left[slot] - 8'd1) & ((slot == 13) ? 8'hfd : 8'hff);}]
reach start_count_slot13 differ egu_proof_table $files [list -G ASSUME=1]

# slot 11 kept in DRAIN when the drain reports it, instead of moving to UPDATE. Both states hold
# the entry in use and not open, so nothing tells them apart; slot 11 kept in UPDATE when the
# engine frees it differs.
probed $table $out/egu_row_table_changed.sv egu_row_table_changed \
  [list {if (drained_valid & (drained_slot == slot)) begin} {if (drained_valid & (drained_slot == slot) & (slot != 11)) begin}]
reach drained_slot11 equal egu_proof_table $files [list -G ASSUME=2]
probed $table $out/egu_row_table_changed.sv egu_row_table_changed \
  [list {if (freeing[slot]) begin} {if (freeing[slot] & (slot != 11)) begin}]
reach freed_slot11 differ egu_proof_table $files [list -G ASSUME=2]

# entry 0 of a port queue, bit 3 of ~allocating stuck at 1 where its match is kept. A queued
# match names only entries in use and an allocation takes a free entry, so the kept bit is
# already clear; bit 3 of ~freeing stuck at 1 differs.
set queue $root/rtl/egu_bank_queue.sv
set kept {assign kept_match[entry] = (match[entry] & ~allocating & ~freeing) | (allocating & {16{entry_row[entry] == allocated_row}});}
set files [list $root/rtl/egu_clock_gate.sv $proofs/egu_proof_icg.sv $queue $out/egu_bank_queue_changed.sv $proofs/egu_proof_queue.sv]
rewrite $queue $out/egu_bank_queue_changed.sv [list "module egu_bank_queue (" "module egu_bank_queue_changed (" $kept \
  {assign kept_match[entry] = (match[entry] & (~allocating | 16'((entry == 0) << 3)) & ~freeing) | (allocating & {16{entry_row[entry] == allocated_row}});}]
reach kept_match_allocating equal egu_proof_queue $files {}
rewrite $queue $out/egu_bank_queue_changed.sv [list "module egu_bank_queue (" "module egu_bank_queue_changed (" $kept \
  {assign kept_match[entry] = (match[entry] & ~allocating & (~freeing | 16'((entry == 0) << 3))) | (allocating & {16{entry_row[entry] == allocated_row}});}]
reach kept_match_freeing differ egu_proof_queue $files {}
