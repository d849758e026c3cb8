# Release run from an empty build folder, stopped in the tool's detailed route

`make full CORES=15` was started on a clean clone of commit 701be09 with an
empty build folder. The clone was fast-forwarded to 19fe68d before the tree
pass began, so the tree pass ran with the tool code of every later commit
(the tree pass's stamp is the same at 33a6667).

## Stages

| stage | time |
|---|---|
| baseline synthesis | 65 s |
| floorplan | 302 s |
| placement | 347 s |
| clock tree and post-tree repair | 2,344 s |
| tree pass | 468 s (59 change records, 111 endpoints left below their bar) |
| global route, tool variant | 4,024 s |
| global route, baseline | 4,959 s |
| detailed route, baseline | 3,440 s |
| detailed route, tool variant | killed after 13 minutes |
| baseline final and GDS | 132 s |

Both global routes include 21 minutes in which the run was stopped (SIGSTOP)
while CI ran on the same machine.

## What failed

The tool variant's detailed route was killed by the kernel's out-of-memory
killer at 40% of its first iteration (14.0 GB peak):

    06:52:49 Command terminated by signal 9
    Out of memory: Killed process 30941 (openroad.bin) total-vm:14720912kB, anon-rss:13900608kB

At that moment the baseline's detailed route, the route pass of record 19
(its ECO detailed route peaks at 14.5 GB) and that pass's signoff ran beside
it on the 47 GB machine. The run's other targets went on, and `make full`
ended with an error. Nothing of the tool variant after global routing was
built, so no bar of this run was measured. A full-size route pass must not
run beside the two detailed routes of a release run.

## Reproducibility

The run's databases agree bit for bit with those of the release run of
record 15, which was made from another clean clone and another empty build
folder: the baseline's tree database (`4_cts.odb`), the tree pass's change
list, the tool variant's tree database and the baseline's final database
(`6_final.odb`) have the same MD5 sums. The global-route databases differ in
their sums, while the final baseline database is the same. The figures of
records 15, 18 and 19, which were measured on the release run's databases,
are therefore the figures that this run reproduces up to its tool variant's
routing, which was not reached.

## Next

`make full` in the same clone resumes at the tool variant's detailed route,
because every stage is stamped by content. It then needs about 1.7 hours of
detailed routing, 31 minutes of route pass and 25 of rerun, bar table and
signoff.
