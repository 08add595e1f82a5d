# The first instance of a copy of the power table renamed to one that the layout lacks
2s/^[^\t]*\t/power_bad_no_such_instance\t/
