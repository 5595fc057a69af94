# the workload's window, between the figures that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
