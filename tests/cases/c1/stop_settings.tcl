# The bad runs of the change stage stop ahead of the router, so they take the thread count of their make.
set route_threads $::env(C1_STOP_THREADS)
