# Equivalence proofs of the surviving mutants

set root [file normalize [file join [file dirname [info script]] ..]]
set build [exec realpath -m $root/build/survivors]
set cases $root/tests/cases/survivors
set platform $::env(PLATFORM_DIR)
set budget $::env(SURVIVOR_BUDGET_S)
set threads $::env(SURVIVOR_THREADS)
set chosen $::env(SURVIVORS)

# Checks: patch, unit, constraint wrapper, the RTL that they need and extra job keys
# The free run of load_slot_count and the spaced runs of schur_x_order are diagnoses.
set schur_files {common/join_pkg.sv partition/join_extend_pkg.sv partition/join_complex_multiplier.sv
  partition/join_multiplier.sv partition/join_schur_unit.sv}
set survivors [dict create \
  schur_g_lead [list schur_g_lead join_schur_unit schur_chain_spacing.sv $schur_files {}] \
  load_slot_count [list load_slot_count join_load_engine load_slot_limit.sv {partition/join_load_engine.sv} {}] \
  schur_x_order [list schur_x_order join_schur_unit {} $schur_files {}] \
  normalizer_exp_write [list normalizer_exp_write join_normalizer {} {common/join_pkg.sv
    partition/join_extend_pkg.sv partition/join_normalizer.sv} {}] \
  schur_s_valid [list schur_s_valid join_schur_unit {} $schur_files {}] \
  load_queue_reset [list load_queue_reset join_load_queue {} {partition/join_load_queue.sv} {}] \
  schur_g_lead_low [list schur_g_lead_low join_schur_unit schur_chain_spacing.sv $schur_files {}] \
  load_slot_count_free [list load_slot_count join_load_engine {} {partition/join_load_engine.sv} {}] \
  schur_x_order_spaced [list schur_x_order join_schur_unit schur_chain_spacing.sv $schur_files {}] \
  schur_x_order_tone [list schur_x_order join_schur_unit schur_tone_spacing.sv $schur_files {}] \
  schur_g_lead_unset [list schur_g_lead join_schur_unit schur_chain_spacing.sv $schur_files \
    {unset_registers: chosen_after_reset}]]

# Slow-corner RVT cells for the mutant's netlist
set libraries {}
foreach group {SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz
    AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz} {
  set library $platform/lib/NLDM/asap7sc7p5t_$group
  if {![file exists $library]} {
    puts "survivors: FAIL, no library $library"
    exit 1
  }
  lappend libraries $library
}
set library_options {}
foreach library $libraries {
  lappend library_options --lib $library
}

set proved {}
set unproved {}
foreach name $chosen {
  if {![dict exists $survivors $name]} {
    puts "survivor $name: NOT PROVED, no such mutant"
    lappend unproved $name
    continue
  }
  lassign [dict get $survivors $name] patch unit wrapper files keys
  set run $build/$name
  file delete -force $run
  file mkdir $run/inputs $run/source

  # Patch a copy of the RTL
  file copy $root/rtl $run/source/rtl
  if {[catch {exec patch -p1 --forward --batch -d $run/source -i $cases/$patch.patch} message]} {
    puts "survivor $name: NOT PROVED, the patch does not apply\n$message"
    lappend unproved $name
    continue
  }
  set original {}
  set mutated {}
  foreach file $files {
    lappend original $root/rtl/$file
    lappend mutated $run/source/rtl/$file
  }
  set top $unit
  if {$wrapper ne ""} {
    lappend original $cases/$wrapper
    lappend mutated $cases/$wrapper
    set top [file rootname $wrapper]
  }
  puts "survivor $name: $top, mutant of $unit"

  # Write the original as the reference and synthesize the mutant
  if {[catch {exec gatesyn ref --top $top {*}$library_options --findings $run/inputs/golden.findings \
      -o $run/inputs/golden.v {*}$original > $run/reference.log 2>@1}]} {
    puts "survivor $name: NOT PROVED, no reference (see $run/reference.log)"
    lappend unproved $name
    continue
  }
  if {[catch {exec gatesyn --top $top {*}$library_options --threads $threads --same-polarity \
      --stages $run/inputs/stages -o $run/inputs/mutant.v {*}$mutated > $run/synth.log 2>@1}]} {
    puts "survivor $name: NOT PROVED, the mutant does not synthesize (see $run/synth.log)"
    lappend unproved $name
    continue
  }

  # Fill in the job
  set quoted {}
  foreach library $libraries {
    lappend quoted '$library'
  }
  set template [open $root/tools/survivor_job.yaml]
  set job [string map [list @TOP@ $top @LIBERTY@ [join $quoted ", "] @BUDGET@ $budget @THREADS@ $threads] \
    [read $template]]
  close $template
  set job_file [open $run/job.yaml w]
  puts -nonewline $job_file $job
  if {$keys ne ""} {
    puts $job_file $keys
  }
  close $job_file

  # Run the check in the real folder, since eqcheck refuses a path through a link
  puts "survivor $name: eqcheck in $run, budget $budget s"
  cd $run
  set begin [clock seconds]
  set status 0
  if {[catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]} {
    set code [lindex [dict get $options -errorcode] 0]
    set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : 5}]
  }
  set seconds [expr {[clock seconds] - $begin}]
  cd $root
  set meaning [dict create 0 equivalent 1 "not equivalent, a difference is in $run/report.json" \
    2 "no answer" 3 "the mutant netlist was refused" 4 "the job, a library or the reference was refused" \
    5 "the checker could not run"]
  set outcome [expr {[dict exists $meaning $status] ? [dict get $meaning $status] : "unknown exit"}]
  if {$status == 0} {
    puts "survivor $name: PROVED in $seconds s, exit 0, $outcome"
    lappend proved $name
  } else {
    puts "survivor $name: NOT PROVED in $seconds s, exit $status, $outcome"
    lappend unproved $name
  }
}

puts "survivors proved: [llength $proved] of [llength $chosen]"
if {[llength $unproved] > 0} {
  puts "survivors not proved: $unproved"
  exit 1
}
