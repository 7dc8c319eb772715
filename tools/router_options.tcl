# options of the router beyond OpenROAD's own, for the layout stages in flow/

# the tree builder bounds skew, its reserve for routing included
set cts_options [list -max_skew $cts_max_skew]

# the detailed route stops with its violations left once the time is spent, rather than running on
set route_options [list -droute_time_limit $route_time_limit]
