# unfinished: no ECO is defined for compactor_bank
error "eco: none defined for compactor_bank"
