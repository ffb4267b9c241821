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
check count_low equal egu_proof_count [list $adder $out/egu_fp_add_count_low.sv $proofs/egu_proof_count.sv] {} {}
check count_high differ egu_proof_count [list $adder $out/egu_fp_add_count_high.sv $proofs/egu_proof_count.sv] {} {}

# revision 1's admission, the count of three free entries taken as zero after entries 0 to 3.
# It differs only when entries 14 and 15 are in use, which the reserve never allows, so the
# proof holds them free and the control does not.
set admit $root/build/eco/rev1/rtl/egu_bank_admit.sv
if {![file exists $admit]} {
  error "proofs: $admit is missing (make eco-rev1-source)"
}
change $admit egu_bank_admit \
  {at_least[j] = at_least[j] | (at_least[j - 1] & free_entries[k]);} \
  {at_least[j] = (k == 3 && j == 3) ? 1'b0 : (at_least[j] | (at_least[j - 1] & free_entries[k]));} \
  $out/egu_bank_admit_reserve.sv
set files [list $admit $out/egu_bank_admit_reserve.sv $proofs/egu_proof_reserve.sv]
check reserve_entries_14_15_free equal egu_proof_reserve $files {} [list -set {free_entries[15:14]} 2'b11]
check reserve_any_entries differ egu_proof_reserve $files {} {}
