# The core reset tree of a DEF: its own cells, the buffers and inverters that repair put into it, its loads, and
# the most of each on one path from the root.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set root [$block findInst core_reset_tree_root]
if {$root eq "NULL"} {
  error "no core_reset_tree_root in $::env(CHECK_DEF)"
}

set stack [list [list $root 0 0]]
set tree 0
set repair 0
set loads 0
set deepest 0
set most_repair 0
while {[llength $stack]} {
  lassign [lindex $stack end] inst depth repaired
  set stack [lrange $stack 0 end-1]
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      if {[string match core_reset_tree* [$load getName]]} {
        incr tree
        lappend stack [list $load [expr {$depth + 1}] $repaired]
      } else {
        incr repair
        lappend stack [list $load [expr {$depth + 1}] [expr {$repaired + 1}]]
      }
    } else {
      incr loads
      set deepest [expr {max($deepest, $depth)}]
      set most_repair [expr {max($most_repair, $repaired)}]
    }
  }
}
puts "core reset tree: $tree tree cells below the root, $repair repair buffers, $loads loads,\
  at most $deepest cells and $most_repair repair buffers from the root to a load"
