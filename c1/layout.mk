# the change of C0's routed database
