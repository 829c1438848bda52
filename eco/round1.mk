# timing repair at the revision's periods
ROUND_SDC = eco/constraints/tdp_func.sdc
ROUND_EDITS =
