Clock-domain crossings
======================

The block has two clocks, ``clk`` (1.0 GHz) and ``pclk`` (200 MHz), which are
asynchronous and never timed against each other. Everything that crosses between
them goes through ``rpr_apb_regs`` on ``pclk`` and ``rpr_cfg_shadow`` on ``clk``.
Only single-bit levels pass through ``rpr_sync``, the two-flop synchronizer on the
free clock. Multi-bit values cross as data that is held while a synchronized
handshake qualifies it. There are two such handshakes, both four-phase: the
configuration load, which copies the APB registers into the shadow registers on
``clk``, and the counter snapshot, which brings the four stall counters to
``pclk``. Two reset flags tell each side that the other has been reset.

Crossing signals
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Scheme
     - Why it is safe
   * - ``cfg_req``
     - pclk to clk
     - 1
     - level, ``rpr_sync``
     - register output, changes once per handshake phase
   * - ``cfg_ack``
     - clk to pclk
     - 1
     - level, ``rpr_sync``
     - register output, changes once per handshake phase
   * - ``cfg_data``
     - pclk to clk
     - 547
     - held data, loaded by ``clk`` only inside the handshake
     - stable from the rise of ``cfg_req`` until ``pclk`` is idle again
   * - ``snap_req``
     - pclk to clk
     - 1
     - level, ``rpr_sync``
     - register output
   * - ``snap_ack``
     - clk to pclk
     - 1
     - level, ``rpr_sync``
     - register output
   * - ``snap_data``
     - clk to pclk
     - 128
     - held data, sampled by ``pclk`` only while it sees ``snap_ack`` high
     - loaded in the cycle in which ``snap_ack`` rises, unchanged until the next
       request
   * - ``snap_write``, ``snap_index``
     - pclk to clk
     - 1, 2
     - held data, used by ``clk`` only in the snapshot load that the synchronized
       ``snap_req`` starts
     - the access registers ``pwrite_q`` and ``paddr_q[3:2]``, loaded in the setup
       phase and unchanged until ``pready``, which comes only after ``snap_ack``
   * - ``reset_flag`` of ``rpr_cfg_shadow``
     - clk to pclk
     - 1
     - level, ``rpr_sync``
     - register, high for at least 23 ``clk`` cycles
   * - ``reset_flag`` of ``rpr_apb_regs``
     - pclk to clk
     - 1
     - level, ``rpr_sync``
     - register, high for at least 5 ``pclk`` cycles
   * - ``need_cfg``
     - clk to pclk
     - 1
     - level, ``rpr_sync``
     - register, falls only on a load
   * - ``idle_flag``
     - clk to pclk
     - 1
     - level, ``rpr_sync``
     - register copy of ``block_idle``, read as a status bit only

``cfg_data`` is ``{REF_WIN[15..0], CUR_WIN, CHROMA, CTRL.ENABLE}``, taken straight
from the APB registers, with ``ENABLE`` in bit 0. ``snap_data`` holds
``CNT_CONFLICT`` in bits 31:0, then ``CNT_FILL_WAIT``, ``CNT_REQ_STALL`` and
``CNT_PRED_STALL``.

The held-data paths need a bound in the constraints even though the clocks are
asynchronous. ``clk`` loads ``cfg_data`` no earlier than the fourth ``clk`` edge after
``cfg_req`` rises, and the data changes at the earliest three ``clk`` cycles after the
last possible load. ``pclk`` samples ``snap_data`` no earlier than two ``pclk`` cycles
after it is loaded. ``snap_write`` and ``snap_index`` change one ``pclk`` cycle before
``snap_req`` rises at the earliest, and are used in the snapshot load, at least two
``clk`` edges after ``clk`` could first see the new request. Any data-path delay below
2 ns from the ``pclk`` registers to the shadow registers and the counters, and below
5 ns from ``snap_data`` to ``apb_prdata``, keeps all three inside these windows. The
functional constraints bound every path between the clocks more tightly, at 1000 ps
with ``set_max_delay -ignore_clock_latency``. They find the endpoints by query, so the
counters and their clock-gate enables, which the counter clear of release 1.2 reaches
from ``pclk``, are bounded with the rest.

Configuration load
------------------

The load is started by ``pclk`` in three cases: a configuration write, ``need_cfg``
from ``clk``, which is high from the main reset until the first load after it, and
the APB reset, whose flag stays high until the first load after it has been
acknowledged. A configuration write stalls until any load in progress has closed,
then writes its register and raises ``cfg_req`` in the same ``pclk`` cycle.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``cfg_req``
     - ``cfg_ack``
     - What happens
   * - L0, idle
     - 0
     - 0
     - The registers can change.
   * - L1, requested
     - 1
     - 0
     - ``clk`` sees the request two or three cycles later and drops ``cfg_accept``
       at once. One cycle later, and once ``cmd_busy`` is low, it loads every
       shadow register from ``cfg_data``, clears ``need_cfg`` and raises ``cfg_ack``.
   * - L2, loaded
     - 1
     - 1
     - ``pclk`` sees ``cfg_ack`` two or three cycles later, drops ``cfg_req`` and
       completes the write with ``apb_pready``.
   * - L3, withdrawn
     - 0
     - 1
     - ``clk`` sees the request low and drops ``cfg_ack``.
   * - L4, closing
     - 0
     - 0
     - ``pclk`` waits until it sees ``cfg_ack`` low, and is then idle.

``STATUS.LOADING`` is 1 from L1 to the end of L4. ``cfg_accept`` is high when the
shadow has been loaded since the main reset, its ``ENABLE`` is 1, no request is
waiting for a load, and ``clk`` does not see the APB reset flag. The load waits one
cycle after the request is seen, so that a command that ``rpr_cmd`` accepts in the last
cycle of ``cfg_accept`` has raised ``cmd_busy`` before the shadow can change.

Every access has at least one wait state, because the APB inputs are registered at
the port. A configuration write with no command in flight completes with four wait
states, and ``cmd_busy`` adds to that. Note that ``cmd_ready`` falls only when ``clk``
sees the request, about one ``pclk`` and four ``clk`` cycles after the access phase
begins, or, when a load is already in progress (such as the reload that follows either
reset), once that load has closed. A command accepted in that window uses the old configuration and was accepted
before the write completed.

Counter snapshot
----------------

A counter read or write raises ``snap_req``. ``clk`` copies all four counters into
``snap_data`` in the cycle in which it raises ``snap_ack``, so the four values belong to
one cycle. If the access is a write, which ``snap_write`` tells, the same load sets the
counter that ``snap_index`` names to zero. The clear joins that counter's synchronous
reset term and the enable of its clock gate, so the counter takes zero at the same edge
as the snapshot, and the event of that cycle is lost. ``pclk`` returns the addressed word when it sees ``snap_ack``, drops
``snap_req`` and waits until it sees ``snap_ack`` low before the next snapshot. While
``pclk`` sees the main reset flag, a counter read or write completes after one wait
state with ``apb_pslverr`` (a read with data 0), and a snapshot that is waiting is
abandoned the same way.

Reset flags
-----------

The main reset flag (``reset_flag`` of ``rpr_cfg_shadow``) is set by the ``clk`` reset.
It falls once the reset has ended, 15 more cycles have passed, and ``clk`` sees both
``cfg_req`` and ``snap_req`` low. While it is high, ``clk`` answers no request, and
``pclk`` raises none and withdraws any that it has raised. The flag drives
``STATUS.MAIN_RESET``.

The 15 cycles make the flag last until every request that ``pclk`` raised before it saw
the flag has reached ``clk``. The flag reaches the ``pclk`` logic through the two flops
of ``rpr_sync``, and the first ``pclk`` edge after the rise can miss it. The
synchronizer output is therefore high after the third ``pclk`` edge at the latest, and
that edge, 15 ns after the rise, is the last one on which ``pclk`` can raise a request
without having seen the flag. ``clk`` sees that request within three more ``clk``
cycles, 18 ns after the rise. At the minimum reset length the flag is high for
8 + 15 = 23 cycles, so 5 ns remain. ``pclk`` withdraws the request on its next edge,
and the flag stays high until ``clk`` sees it low. Waiting for both requests to be low
thus ensures that ``clk`` never answers a request from before the reset. Without the wait,
``pclk`` could have raised a load from ``need_cfg`` a cycle before it saw the flag, had
it answered after the flag fell, and then taken a write without a load.

The APB reset flag (``reset_flag`` of ``rpr_apb_regs``) is set by the ``pclk`` reset and
falls when the first load after it is acknowledged. ``clk`` holds ``cfg_accept`` low
while it sees the flag, so it never accepts a command between the reset and the load
of the reset values.

Resets
------

The minimum lengths in the interface specification (Resets) are 8 ``clk`` cycles for
``rst_n`` and 4 ``pclk`` cycles for ``presetn``. Each side treats the other's reset
only through the flags above, so a reset of either domain, at any phase of either
handshake, leaves both sides able to complete the next one.

Main reset alone
~~~~~~~~~~~~~~~~

The reset clears ``cfg_ack``, ``snap_ack``, the counters and the load state, and sets
``need_cfg`` and the flag. The shadow registers and ``snap_data`` hold their values.

.. list-table::
   :header-rows: 1

   * - Phase at the reset
     - Outcome
   * - L0
     - ``pclk`` sees ``need_cfg`` and the flag, and starts a load once the flag falls.
       A load that it starts before the flag arrives is withdrawn.
   * - L1
     - ``pclk`` sees the flag and withdraws the request. A write waiting for the load
       completes at once with OKAY, because its value is already in the register
       and the load after the reset carries it.
   * - L2
     - If ``pclk`` caught the acknowledge, it completes as usual. Otherwise it is L1.
       Either way the reset discarded the loaded shadow, and ``need_cfg`` loads it again.
   * - L3, L4
     - ``cfg_ack`` is already low, so ``pclk`` closes. ``need_cfg`` reloads.
   * - S1
     - ``pclk`` sees the flag, withdraws ``snap_req`` and completes the read with
       ``apb_pslverr``.
   * - S2
     - If ``pclk`` caught the acknowledge, the read returns the value from before the
       reset, which ``snap_data`` still holds. Otherwise it is S1.
   * - S3, S4
     - The read has completed. ``pclk`` closes.

While ``pclk`` sees the flag, a configuration write changes its register and completes
without a load, so the registers stay writable during a long main reset. This is safe
because ``clk`` has loaded nothing since its reset and will load only after the flag
falls. ``STATUS`` and the configuration registers read as usual.

APB reset alone
~~~~~~~~~~~~~~~

The reset clears ``cfg_req``, ``snap_req`` and the APB state in its first cycle, and
returns the configuration registers to their reset values in the next cycle. Holding
the registers for that cycle matters because ``clk`` may still load on the request
that the reset withdrew, for up to three ``clk`` cycles, and it then captures stable
data. ``apb_pready`` is low from the second reset cycle on. An access whose setup
phase falls in the reset is answered after it.

.. list-table::
   :header-rows: 1

   * - Phase at the reset
     - Outcome
   * - L0
     - ``clk`` sees the flag within three cycles and drops ``cfg_accept``. After the
       reset ``pclk`` loads the reset values.
   * - L1
     - ``clk`` may load the old configuration and raise ``cfg_ack`` before it sees the
       request low. It drops ``cfg_ack`` again within four cycles of the withdrawal.
   * - L2, L3, L4
     - ``clk`` drops ``cfg_ack`` when it sees the request low.
   * - S1 to S4
     - The read or write is abandoned. ``clk`` may take one more snapshot on the
       withdrawn request, and drops ``snap_ack`` within four cycles. If it does so for
       a write, that write's counter is cleared, because ``snap_write`` and
       ``snap_index`` are still held and the counters have no ``pclk`` reset. No
       other counter changes.

In every case ``pclk`` starts its next handshake only when it sees the acknowledge
low. The acknowledge to a withdrawn request ends within about 5 ns, which is less
than the 20 ns of the shortest APB reset, so no late acknowledge can answer the
next request. Commands already accepted keep their configuration, because the load
of the reset values waits for ``cmd_busy`` to fall.

Both resets
~~~~~~~~~~~

Both sides start from their reset states. ``pclk`` waits for the main reset flag to
fall, then loads the reset values, which also clears its own flag. ``ENABLE`` is 0, so
``cfg_accept`` stays low until software writes ``CTRL``.

Timing assumptions
------------------

The arguments above rest on these figures, which hold with margin at 1.0 GHz and
200 MHz.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Figure
   * - ``clk`` answers a withdrawn request within
     - 4 ``clk`` cycles, less than one ``pclk`` cycle
   * - ``pclk`` raises its last request before it sees the main reset flag
     - on the third ``pclk`` edge after the rise, 15 ns, and ``clk`` sees it 3 ``clk``
       cycles later
   * - Main reset flag length at the minimum reset
     - 8 + 15 cycles, 23 ns, and until both requests are low
   * - APB reset length at the minimum
     - 4 ``pclk`` cycles, 20 ns

Unit test
---------

The testbench in ``tb/unit/apb`` runs the two modules with both reset synchronizers,
``clk`` at 1.0 ns and ``pclk`` at 5.0 ns, at five ``pclk`` phases. Run it with
``tb/unit/apb/run.sh``. It writes to ``build/apb``. Each phase is run twice, once with
``rpr_sync`` and once with a synchronizer model whose first stage takes the old or the
new value at random after a change, so parallel crossings arrive up to a cycle apart.

The test covers register reads and writes, byte strobes, every error response, a
load held by ``cmd_busy``, the counters, a long main reset, and the APB reset. It then
asserts ``rst_n``, ``presetn`` or both, at their minimum lengths, at every ``clk`` cycle
from 24 cycles before a load or snapshot access to 71 cycles after it. After each case
it issues an access in the first cycle after the reset, waits for the crossing to
settle, and checks that the shadow equals the registers, that the next load and the
next snapshot work, and that the counters match a model. Monitors check throughout
that ``cfg_data`` does not change within one ``clk`` period of a load, that ``pclk``
samples ``snap_data`` only when it has been stable for a cycle, that ``cfg_accept`` is
high only while the shadow equals the registers, and the APB response rules.
