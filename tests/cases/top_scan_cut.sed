# the routed top with the first scan input of a flop tied low, which cuts its chain
0,/\.SI(net[0-9]*)/s//.SI(1'b0)/
