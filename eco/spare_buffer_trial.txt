# Buffer pair of spare cluster 27 in series into _13799_, from _21385_/Y to
# _21386_/B2, a net beside the cluster with over 400 ps of setup slack and
# 160 ps of hold slack.
net eco_trial_0
net eco_trial_1

connect spare_27_buf0/A _13799_
connect spare_27_buf0/Y eco_trial_0
connect spare_27_buf1/A eco_trial_0
connect spare_27_buf1/Y eco_trial_1

disconnect _21386_/B2
connect _21386_/B2 eco_trial_1
