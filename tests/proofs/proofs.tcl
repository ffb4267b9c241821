# yosys -c tests/proofs/proofs.tcl, from the repository's root (make proofs)
set root [file normalize [file join [file dirname [info script]] .. ..]]
set proofs $root/tests/proofs
set adder $root/rtl/egu_fp_add.sv
set out $root/build/proofs
file mkdir $out

# changed adders
# each copy inverts bit 0 of one pair's count where the level-2 merge of s2_total[3:0] takes it,
# that of s2_total[1:0] (counts 26 and 27) or that of s2_total[3:2] (counts 24 and 25)
set merge {count[k][g] = empty[k - 1][2 * g] ? (count[k - 1][2 * g + 1] | 5'(1 << (k - 1))) : count[k - 1][2 * g];}
set changes [dict create \
  count_low {count[k][g] = empty[k - 1][2 * g] ? ((count[k - 1][2 * g + 1] ^ 5'(k == 2 && g == 6)) | 5'(1 << (k - 1))) : count[k - 1][2 * g];} \
  count_high {count[k][g] = empty[k - 1][2 * g] ? (count[k - 1][2 * g + 1] | 5'(1 << (k - 1))) : (count[k - 1][2 * g] ^ 5'(k == 2 && g == 6));}]

set source [open $adder]
set text [read $source]
close $source
set first [string first $merge $text]
if {$first < 0 || [string first $merge $text [expr {$first + 1}]] >= 0} {
  error "proofs: the count merge of $adder is not found exactly once"
}
dict for {name line} $changes {
  set changed [string map [list $merge $line "module egu_fp_add (" "module egu_fp_add_changed ("] $text]
  set file [open $out/egu_fp_add_$name.sv w]
  puts -nonewline $file $changed
  close $file
}

# expect is equal (proved, sat -verify) or differ (a difference found, sat -falsify); either
# fails on a time-out, so an undecided proof never passes
proc check {name expect top files parameters} {
  yosys design -reset
  yosys read_slang {*}$files --top $top {*}$parameters
  yosys proc
  yosys flatten
  yosys opt_clean
  set mode [expr {$expect eq "equal" ? "-verify" : "-falsify"}]
  set start [clock seconds]
  yosys sat -seq 6 -set-init-zero -prove differ 0 -timeout 120 -show-inputs -show-outputs $mode $top
  puts "proofs: $name: $expect, as expected ([expr {[clock seconds] - $start}] s)"
}

# bank 1, bit 74 of the first beat's operand (lane 2, bit 10), and bit 87 (lane 2, bit 23)
set files [list $adder $proofs/egu_proof_operand.sv]
check operand_bit74 equal egu_proof_operand $files [list -G "CHANGED=32'h80000400"]
check operand_bit87 differ egu_proof_operand $files [list -G "CHANGED=32'h80800000"]

# lane 3 of bank 3, the count bit of s2_total[1:0], and the same bit of s2_total[3:2]
check count_low equal egu_proof_count [list $adder $out/egu_fp_add_count_low.sv $proofs/egu_proof_count.sv] {}
check count_high differ egu_proof_count [list $adder $out/egu_fp_add_count_high.sv $proofs/egu_proof_count.sv] {}
