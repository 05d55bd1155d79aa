# workload power breakdown of the signed-off levels
