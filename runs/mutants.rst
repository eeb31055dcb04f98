Mutants
=======

The sign-off command's mutant check, run by ``make test`` in the CI trial run of f766ccc on a clean
clone. Both levels pass their bars. Each survivor below still wants a better test.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Time
   * - ``mie_slice``
     - 27 of 30
     - 17 of 20
     - 341 s
   * - ``mie_top``
     - 27 of 30
     - 16 of 20, one more proved equivalent
     - 1026 s

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why the bench misses it
   * - ``mie_slice``
     - 1, ``mie_commit_buffer.sv:1036``, ``live[5]`` stuck at 1 in the fill link
     - costs one extra cycle of linking, which no port figure resolves
   * - ``mie_slice``
     - 6, ``mie_mac.sv:316``, ``busy`` stuck at 0
     - the slice's idle signal also waits on other state, and the bench waits long enough for both
   * - ``mie_slice``
     - 21, ``mie_leaf_cache.sv:1021``, a state constant in ``alloc_poisoned``
     - needs a fill to fail in the one cycle between two counter states
   * - ``mie_slice``
     - 93, 103, 107 (control): a reset value of ``fill_failed_valid``, the event queue's kept places,
       the choice of metadata work
     - not visible at the ports in the bench's traffic
   * - ``mie_top``
     - 16, ``mie_dn_queue.sv:195``, ``beat_sink_q`` stuck at 0
     - matters only if the request FIFO leaves reset in the middle of a line
   * - ``mie_top``
     - 22, ``mie_top.sv:575``, ``response_available`` in the config idle check
     - needs a response to wait in the FIFO while every slice is idle
   * - ``mie_top``
     - 25, ``mie_node_adder.sv:62``, ``ready`` inverted
     - makes a node-cache sum a cycle late, and no specified figure covers that latency
   * - ``mie_top``
     - 95, 100, 101, 110 (control): side-band round-robin order, leaf-cache victim choice, the MAC
       feed's job choice
     - the interface note leaves these orders open, so the bench does not check them
