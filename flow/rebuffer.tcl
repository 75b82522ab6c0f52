# repair can string long chains of single-fanout rebuffer cells on a side path and then give
# up on it; the chains are removed and the paths are repaired again by sizing
proc remove_rebuffer_chains {block} {
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net in {"" NULL} || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  set chained [lsort -unique $chained]
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
