# Move the first listed spare one site east, or list one that the database lacks when none is listed
NR > 1 && !done && NF == 7 { $3 = sprintf("%.3f", $3 + 0.054); done = 1 }
{ print }
END { if (!done) print "spare_g99_inv0 INVx1_ASAP7_75t_R 10.000 10.800 R0 99 u_sched" }
