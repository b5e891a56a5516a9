Runs
====

runs.csv is the table of the runs that decided something, one row a run,
at both levels: the stage the run reached, setup WNS and TNS and hold WNS in
ps, global-route overflow in gcell edges, router violations, area in um², the
commit the run was made from, and a note. Each record beside it (a file for
each decision, named after its level and subject) gives the failing paths or
report lines, the diagnosis, the fix and the figures before and after.

signoff.csv holds the main figures of the last whole sign-off run of each
level, written by that run with ``--record``; the sign-off check record holds
later runs to it.
