# Buffer pair of spare cluster 27 in series into _14827_, from _22539_/Y to
# _22540_/B2, a net beside the cluster with over 600 ps of setup slack and
# 70 ps of hold slack.
net eco_trial_0
net eco_trial_1

connect spare_27_buf0/A _14827_
connect spare_27_buf0/Y eco_trial_0
connect spare_27_buf1/A eco_trial_0
connect spare_27_buf1/Y eco_trial_1

disconnect _22540_/B2
connect _22540_/B2 eco_trial_1
