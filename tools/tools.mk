# tool commands; the rest of the project calls these variables only
SIM        ?= poppy sim
SIM_FLAGS  ?= --threads 2
SIM_TOP    ?= --top
VERILATE   ?= poppy verilate
SYNTH      ?= gatesyn
PNR        ?= laypnr
EQUIV      ?= eqcheck
PNR_RUN    ?= laypnr -exit
