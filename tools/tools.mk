# tool commands; the rest of the project calls these variables only
SIM        ?= poppy sim
SIM_FLAGS  ?= --threads 2
VERILATE   ?= poppy verilate
SYNTH      ?= gatesyn
PNR        ?= laypnr
EQUIV      ?= eqcheck
PNR_RUN    ?= laypnr -exit
