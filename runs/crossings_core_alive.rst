Core-alive flag on both edges of rst_n
======================================

The APB slave's core-alive synchronizer (``u_sync_alive``) was a two-stage
chain on apb_pclk with its data tied to 1 and the ``rst_n`` pin as its
asynchronous clear. Its output therefore fell at the moment ``rst_n`` fell,
at any point of the apb_pclk cycle, and went without an apb_pclk register
into the next state of the transfer state machine, the request, the APB
outputs and the load enable of the holding registers. A reset inside the
aperture of one apb_pclk edge could send these flops different ways, for
example APB_DONE with PSLVERR while the request rises, which leaves a stale
request for the core after it leaves reset and hangs the next transfer.

The rst_n and apb_presetn entry of the crossings configuration had covered
this, because the reset scheme accepts any two-flop chain that the raw
reset clears. The entry now names the four reset synchronizers
(``u_rst_core``, ``u_rst_sns``, ``u_rst_res``, ``u_rst_apb``) in ``to``, so a
raw reset that clears anything else is an unlisted crossing. A second entry
takes ``rst_n`` as the data of ``u_sync_alive``'s first stage.

The mend (commit c09ec81) connects ``rst_n`` to the synchronizer's data and
ties its clear inactive, so both edges of the core reset reach the state
machine through two apb_pclk flops, as the minimum reset length of the
specification already counts. apb_presetn still leaves the flag running.

The crossings check was run with the new entries (``signoff run
signoff/alabama_ldp.toml --only crossings``, each on its own output folder)
on the placed databases of two builds, the RTL of 2028dd2 and that of
c09ec81, each linked as final.odb of a folder of its own. On 2028dd2:

.. code-block:: text

   FAIL  crossings    9 of 12 items passed, 12 s
         fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
              u_core.u_apb_slave.u_sync_alive.stage2_reg (clk_apb). Mend the design, or list them
         fail unlisted/mbist: 2 crossings with no [[crossing]] entry: rst_n (asynchronous) to
              u_core.u_apb_slave.u_sync_alive.stage2_reg (clk_apb). ...
         fail synchroniser/rst_n: rst_n, u_core/u_apb_slave/u_sync_alive/stage1*: matches no crossing
              that an earlier entry has not taken

On c09ec81:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 12 s

With the old entry, the check at 2028dd2 passed the RTL of 2028dd2 (11 of
11 items). On the final database of run closure_rel13 the sign-off run
signoff_rel13 passed it, 12 of 12 items.

The check judges structure only. No simulation of a reset inside an
apb_pclk aperture was run, since a two-state simulation cannot show the
split that the old structure allowed.
