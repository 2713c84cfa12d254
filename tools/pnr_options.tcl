# Place-and-route options of laypnr

# Bound the tree's skew, because laypnr's tree builder would otherwise spend skew on
# timing and spread the port registers beyond what sign-off allows. Build it from
# buffers alone, so the macros' clock buffers can copy a leaf's polarity.
set clock_tree_options [list -max_skew $clock_skew_limit -no_inverters]
