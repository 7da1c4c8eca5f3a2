# Options that only laypnr has, sourced by the layout scripts through PNR_HOOKS

# The tree builder spends skew on data paths unless -max_skew bounds it
proc clock_tree_bounds {skew slew} {
    list -max_skew $skew -max_slew $slew
}
