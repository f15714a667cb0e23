# Spoiled copies of a database for the own checks' failure tests
read_db $::env(OWN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

switch $::env(OWN_SPOIL) {
  vt {
    # every LVT and RVT cell becomes its SLVT twin, same footprint
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_(L|R)$} $name _SL twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
          incr swapped
        }
      }
    }
    puts "swapped $swapped cells to SLVT"
  }
  channel {
    # tile 7 moved 10 um south, and one inverter left in the first channel
    set tile [$block findInst u_tile_7]
    $tile setPlacementStatus PLACED
    lassign [$tile getLocation] x y
    $tile setLocation $x [expr {$y - 10 * $dbu}]
    set upper [[$block findInst u_tile_0] getBBox]
    set lower [[$block findInst u_tile_1] getBBox]
    foreach inst [$block getInsts] {
      if {[string match INV* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$upper xMin] + 10 * $dbu}] [$lower yMax]
        break
      }
    }
  }
  slice {
    # the register OWN_SPOIL_REGISTER moved 20 um east, past its slice
    set wanted $::env(OWN_SPOIL_REGISTER)
    set register ""
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq $wanted} {
        set register $inst
        break
      }
    }
    if {$register eq ""} {
      puts "no register $wanted"
      exit 2
    }
    $register setPlacementStatus PLACED
    lassign [$register getLocation] x y
    $register setLocation [expr {$x + 20 * $dbu}] $y
    puts "moved $wanted 20 um east"
  }
  default {
    puts "unknown spoil $::env(OWN_SPOIL)"
    exit 2
  }
}
write_db $::env(OWN_OUT)
