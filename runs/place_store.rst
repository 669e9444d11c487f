The valid store stays in the spine
==================================

The global-route hot spot of run 4 lies at the top of the spine, which holds
the valid and owner store (6,144 registers and its two set-read
multiplexers) with the arbiter, fill unit, sequencer and wait sets. Run 5
took the store out of the spine region, so that it could spread over the
channels beside the macros it serves.

::

    run 4: 18% of the die asks for more than detailed routing can fill, up to 2216% near (1255.8, 910.8) um
    run 5: 31% of the die asks for more than detailed routing can fill, up to 3560% near (1904.4, 910.8) um

===========================  ===========  ===========
Figure                       Run 4        Run 5
===========================  ===========  ===========
WNS at placement, ss (ns)    -6.416       -6.699
WNS at global route (ns)     -12.268      -9.748
Worst hold, ff (ns)          +0.105       +0.047
Congested share of the die   18%          31%
Buffers from repair_design   13,374       16,554
===========================  ===========  ===========

The store's wires spread with it and congested a larger share of the die,
so the store went back into the spine. The hot spot at the spine's top edge
stays open. Two causes remain to be told apart by the congestion map: the
pins of the row 2 macros, which face the spine, and the wires from the store
to both pipes.
