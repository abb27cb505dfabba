# the bank is a black box here, and OpenSTA reads no parameter on an instance
setparam -unset CB_DEPTH t:cqm_bank
