# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and -max_slew sets the slew that the leaves aim at.
lappend tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew
