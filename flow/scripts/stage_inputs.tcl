#!/usr/bin/env tclsh
# Stage results of one level follow the content of the project files they were built from

# Usage: stage_inputs.tcl check|record ROOT LEVEL
# check: a stage whose inputs changed since its results were recorded loses those results and every later stage's,
# so that ORFS redoes them. Inputs that did not change get a date in the past, so that ORFS does not redo a stage
# for a file that was only touched or checked out again.
# record: the fingerprints of the stages that have results now.
# A stage's inputs are its section of the level's config.mk, the project files that section names and every file
# those source, and the fingerprint of the stage before it. Installed tools and the kit are not tracked.
lassign $argv action root level
set config [file join $root flow $level config.mk]
set results [file join $root build $level results asap7 $level base]
set stamps [file join $root build $level stages]

set stages {synth floorplan place cts route finish}
set prefixes {synth 1_ floorplan 2_ place 3_ cts 4_ route 5_ finish 6_}
set sections {
  sources synth macros synth {corners and threshold voltages} synth synthesis synth
  floorplan floorplan placement place {clock tree and repair} cts routing route finish finish
}

proc read_file {path} {
  set file [open $path r]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  return $text
}

# config.mk by stage, at its section comments
set text {}
set stage synth
foreach line [split [read_file $config] \n] {
  if {[regexp {^# (.+)$} $line -> title] && [dict exists $sections $title]} {
    set stage [dict get $sections $title]
  }
  dict append text $stage "$line\n"
}

# Project files named by a text: $(ELORN_ROOT)/path in make, $::env(ELORN_ROOT)/path or a path from the root in Tcl
proc named_files {root body} {
  set files {}
  foreach {match path} [regexp -all -inline {(?:\$\(ELORN_ROOT\)|\$::env\(ELORN_ROOT\))/([A-Za-z0-9_./*-]+)} $body] {
    lappend files {*}[glob -nocomplain -types f [file join $root $path]]
  }
  foreach {match path} [regexp -all -inline {(?:^|\n)\s*source\s+((?:constraints|flow)/[A-Za-z0-9_./-]+)} $body] {
    lappend files {*}[glob -nocomplain -types f [file join $root $path]]
  }
  return $files
}

proc closure {root files} {
  set seen {}
  while {[llength $files]} {
    set files [lassign $files path]
    if {$path in $seen} { continue }
    lappend seen $path
    if {[file extension $path] in {.tcl .sdc .mk}} {
      lappend files {*}[named_files $root [read_file $path]]
    }
  }
  return [lsort $seen]
}

set fingerprint {}
set inputs {}
foreach stage $stages {
  set body [expr {[dict exists $text $stage] ? [dict get $text $stage] : {}}]
  set files [closure $root [named_files $root $body]]
  set digest [exec sha1sum << "$fingerprint\n$body"]
  foreach path $files {
    append digest [lindex [exec sha1sum $path] 0]
  }
  set fingerprint [lindex [exec sha1sum << $digest] 0]
  dict set fingerprints $stage $fingerprint
  dict set inputs $stage $files
}

proc stage_results {results prefix} {
  return [glob -nocomplain -directory $results -types f ${prefix}*]
}

file mkdir $stamps
if {$action eq "record"} {
  foreach stage $stages {
    if {[llength [stage_results $results [dict get $prefixes $stage]]]} {
      set file [open [file join $stamps $stage] w]
      puts $file [dict get $fingerprints $stage]
      close $file
    }
  }
  exit 0
}

set stale 0
foreach stage $stages {
  set found [stage_results $results [dict get $prefixes $stage]]
  set stamp [file join $stamps $stage]
  if {!$stale && [llength $found]} {
    if {![file exists $stamp] || [string trim [read_file $stamp]] ne [dict get $fingerprints $stage]} {
      set stale 1
      puts "stage inputs: $level $stage changed, its results and every later stage's are removed"
    }
  }
  if {$stale} {
    file delete -force {*}$found $stamp
  } else {
    foreach path [dict get $inputs $stage] {
      file mtime $path 946684800
    }
  }
}
