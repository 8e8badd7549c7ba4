# Buffer pair of spare cluster 27 in series into _14921_, from _22642_/Y to
# _22643_/C1, a net beside the cluster with over 400 ps of setup slack and
# 120 ps of hold slack.
net eco_trial_0
net eco_trial_1

connect spare_27_buf0/A _14921_
connect spare_27_buf0/Y eco_trial_0
connect spare_27_buf1/A eco_trial_0
connect spare_27_buf1/Y eco_trial_1

disconnect _22643_/C1
connect _22643_/C1 eco_trial_1
