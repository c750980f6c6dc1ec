source flow/lib/flow.tcl
source flow/par/setup.tcl

read_db $::env(ECO_FAULT_IN)
set block [ord::get_db_block]

switch -- $::env(ECO_FAULT) {
  moved {
    # The register that the change rewires, one site to the east.
    set inst [$block findInst {u_bank0.queue_desc\[145\]_reg}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site}] $y
    puts "fault: [$inst getName] moved from ([um $x], [um $y]) to ([um [expr {$x + $site}]], [um $y]) um"
  }
  miswired {
    # The flag gate of bank 0 takes the sticky bit on both inputs, so the current mismatch is lost.
    set driver [[$block findNet u_bank0.mismatch_flag] getFirstOutput]
    set inst [$driver getInst]
    set iterm {}
    foreach candidate [$inst getITerms] {
      if {[$candidate getNet] ne "NULL" && [[$candidate getNet] getName] eq "u_bank0.mismatch_n"} {
        set iterm $candidate
      }
    }
    if {$iterm eq {}} {
      error "[$inst getName] has no input on u_bank0.mismatch_n"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [$block findNet u_bank0.mismatch_seen_n]
    $inst setDoNotTouch $held
    puts "fault: [$inst getName]/[[$iterm getMTerm] getName] moved from u_bank0.mismatch_n to u_bank0.mismatch_seen_n"
  }
  default {
    error "unknown fault $::env(ECO_FAULT)"
  }
}

write_db $::env(ECO_FAULT_OUT)
