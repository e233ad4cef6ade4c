source constraints/small_loop.sdc
