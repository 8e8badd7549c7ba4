# Buffer pair of spare cluster @CLUSTER@ in series into @NET@, the output of a
# named register, in front of its load @LOAD@. The trial's net choice fills in
# the three names on each run.
net eco_trial_0
net eco_trial_1

connect spare_@CLUSTER@_buf0/A @NET@
connect spare_@CLUSTER@_buf0/Y eco_trial_0
connect spare_@CLUSTER@_buf1/A eco_trial_0
connect spare_@CLUSTER@_buf1/Y eco_trial_1

disconnect @LOAD@
connect @LOAD@ eco_trial_1
