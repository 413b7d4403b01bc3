Snapshot ring model, release run
================================

``make model model-plants`` was run on the RTL of release 1.0 (the Murphi
model and its planted faults are unchanged since commit 50c5cf4), from an
empty build folder, with Rumur v2025.02.02-1 from Debian's packages. The
model was compiled with ``-O2 -mcx16``. The run explores the snapshot ring of
three partitions and the top's relay, with the 108 start states that
``model/murphi/README.rst`` lists.

::

   Status:

           No error found.

   State Space Explored:

           3987254 states, 15963429 rules fired in 124s.

Every cover property was reached:

::

   cover "snapshot point waits for the outgoing macro" hit 26424 times
   cover "ctu start waits for the copy" hit 1388956 times
   cover "coder waits for a free half" hit 591358 times
   cover "snapshot waits for its sync row" hit 333285 times
   cover "sync row waits for its snapshot" hit 1928719 times
   cover "full snapshot waits for a credit" hit 424734 times
   cover "merger chooses among three partitions" hit 627281 times

Each of the five planted faults was found, with the error that its entry in
``mk/model.mk`` expects:

::

   plant 1:   invariant "no snapshot dropped" failed
   plant 2:   Assertion failed: ... loaded snapshot is not the row above after CTU 1
   plant 3:   deadlock
   plant 4:   snapshot arrived at a full incoming macro
   plant 5:   deadlock

Both targets together took 3 min 0 s of wall time on 15 cores, beside other
runs. The state count and the two-minute check agree with the figures in the
model's notes.

The release 1.1 change (the row tag registers) reads the relay's output and
writes nothing that the ring uses, so the model is not changed for it.
