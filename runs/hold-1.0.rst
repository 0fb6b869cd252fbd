Hold buffers of release 1.0, and the timing correlation behind the margins
==========================================================================

What was run
------------

Release 1.0 (commit 2765915 of main, whose layouts are those of b79a666) was rebuilt from its
commit into a build folder of its own (``make gds-embedding_cache``, partition at 4 threads, top
at 8), and its stage databases were read by two scripts of this project:

* ``make hold-census`` (``flow/hold_census.py``): the hold buffers that one repair step added
  (instances named ``hold*`` that the stage before lacks), each traced through buffers to the
  endpoints it leads to, and the hold slack that each endpoint had in the stage before, timed as
  the step timed it (the ECO stage on the routed extraction; the route stage on its own global
  routes after its setup repair). A buffer counts once, under the endpoint with the least slack.
* ``make timing-correlation`` (``flow/timing_correlation.py``): one routed database timed under
  the placement estimate, the global-route estimate and the extracted wires, endpoint by
  endpoint, for the endpoints with less than 20 ps of hold or 60 ps of setup on the extraction.

The tree stage's buffers are sorted by class only: the slack before that repair needs the tree,
which the stage before does not have. Nothing here was taken from a sign-off run.

Where the buffers stood
-----------------------

Hold buffers named by the repair, by stage (counted in the DEFs of the rebuild):

=========  =====  ============  =====  =====
Level      Tree   Global route  ECO    Total
=========  =====  ============  =====  =====
Top        731    775           1137   2643
Partition  243    316           0      559
=========  =====  ============  =====  =====

The top's ECO stage also gave 23 register-port inputs a delay buffer of its own
(``*_hold_delay``), which these counts leave out.

Top, ECO stage (margin 5 ps on the extracted wires)
---------------------------------------------------

::

   By endpoint class
   
   ==============  =========  =======
   Endpoint class  Endpoints  Buffers
   ==============  =========  =======
   SRAM inputs     6          6      
   flops           1131       1131   
   all             1137       1137   
   ==============  =========  =======
   
   By the endpoint's worst hold slack before the repair, ps
   
   ============  =========  =======
   Slack before  Endpoints  Buffers
   ============  =========  =======
   6 to 10       168        168    
   10 or more    969        969    
   ============  =========  =======
   
   Buffers by class and slack before the repair
   
   ==============  =======  ==========
   Endpoint class  6 to 10  10 or more
   ==============  =======  ==========
   SRAM inputs     1        5         
   flops           167      964       
   ==============  =======  ==========
   

Top, global-route repair (margin 2 ps)
--------------------------------------

::

   By endpoint class
   
   ====================  =========  =======
   Endpoint class        Endpoints  Buffers
   ====================  =========  =======
   SRAM inputs           3          3      
   register-port inputs  10         10     
   flops                 754        762    
   all                   767        775    
   ====================  =========  =======
   
   By the endpoint's worst hold slack before the repair, ps
   
   ============  =========  =======
   Slack before  Endpoints  Buffers
   ============  =========  =======
   1 to 2        3          5      
   2 to 3        1          1      
   3 to 5        39         42     
   5 to 6        61         64     
   6 to 10       621        621    
   10 or more    42         42     
   ============  =========  =======
   
   Buffers by class and slack before the repair
   
   ====================  ======  ======  ======  ======  =======  ==========
   Endpoint class        1 to 2  2 to 3  3 to 5  5 to 6  6 to 10  10 or more
   ====================  ======  ======  ======  ======  =======  ==========
   SRAM inputs           0       0       0       0       2        1         
   register-port inputs  0       0       0       0       4        6         
   flops                 5       1       42      64      615      35        
   ====================  ======  ======  ======  ======  =======  ==========
   

Top, tree stage, by class only
------------------------------

::

   ====================  =========  =======
   Endpoint class        Endpoints  Buffers
   ====================  =========  =======
   SRAM inputs           9          14
   register-port inputs  15         50
   flops                 410        605
   other cells           26         62
   all                   460        731
   ====================  =========  =======

Partition, global-route repair (margin 6 ps)
--------------------------------------------

::

   By endpoint class
   
   ====================  =========  =======
   Endpoint class        Endpoints  Buffers
   ====================  =========  =======
   SRAM inputs           25         25     
   register-port inputs  34         38     
   flops                 223        223    
   other cells           30         30     
   all                   312        316    
   ====================  =========  =======
   
   By the endpoint's worst hold slack before the repair, ps
   
   ============  =========  =======
   Slack before  Endpoints  Buffers
   ============  =========  =======
   6 to 10       39         43     
   10 or more    216        216    
   over 20       57         57     
   ============  =========  =======
   
   Buffers by class and slack before the repair
   
   ====================  =======  ==========  =======
   Endpoint class        6 to 10  10 or more  over 20
   ====================  =======  ==========  =======
   SRAM inputs           0        0           25     
   register-port inputs  23       13          2      
   flops                 20       203         0      
   other cells           0        0           30     
   ====================  =======  ==========  =======
   

"Register-port inputs" are flops whose D pin is fed from an input port through buffers alone
(at the partition, its input ports); "other cells" are buffers that lead into logic, not
straight to an endpoint. "over 20" means that the endpoint had no hold path under 20 ps.

What the census shows
---------------------

* The margins did not place these buffers. At the top's ECO stage every one of the 1,137 buffers
  went to an endpoint that already met the 5 ps margin, 969 of them by 10 ps or more; at its
  global-route repair 770 of 775 went to endpoints that met the 2 ps margin. The place-and-route
  tool's hold repair pads endpoints that it judges to meet hold narrowly, beyond the margin it is
  given, unless it is told to keep to the margin (tools/README.rst, ``pnr_hooks.tcl``, which
  quotes its message). 1,131 of the ECO's buffers sit on flops, 1,124 of them on scan-in pins
  (shift paths between neighbouring flops, which the flow times with scan_en free).
* SRAM inputs took few of the top's buffers (3 at global route, 6 in the ECO, 14 at the tree).
  In the partition, 25 of the 316 global-route buffers went to bank inputs that had over 20 ps,
  and the rebuilt partition's banks were clocked 16 ps after the write-data flops that launch
  into them at FF (114.3 against 98.0 ps), against the macros' 50 ps hold.
* The register-port inputs of the top, 10 buffers at global route, are the cfg_clk port flops
  that the ECO stage's own step delays.

Correlation of estimated and extracted wires
--------------------------------------------

Release 1.0's routed databases (``5_route``), timed at once under the placement estimate, the
global-route estimate and their own extraction (the reference). Differences are the estimate's
slack less the extraction's, in ps; a positive one is an optimistic estimate.

Top::

   =====  ============  =========  =======  =====  ======  ======  =====  ======  ======  ==============  =================
   Check  Source        Endpoints  Missing  Mean   5%      Median  95%    Min     Max     Worst (source)  Worst (reference)
   =====  ============  =========  =======  =====  ======  ======  =====  ======  ======  ==============  =================
   hold   placement     3351       0        -0.25  -3.57   -0.20   +2.60  -6.59   +19.49  3.17            1.44             
   hold   global_route  3351       0        -0.10  -2.94   -0.19   +3.08  -6.61   +10.16  2.49            1.44             
   setup  placement     3          0        -3.28  -9.67   -0.13   -0.03  -9.67   -0.03   28.52           59.58            
   setup  global_route  3          0        -8.06  -17.52  -3.40   -3.25  -17.52  -3.25   42.06           59.58            
   =====  ============  =========  =======  =====  ======  ======  =====  ======  ======  ==============  =================

Partition::

   =====  ============  =========  =======  =====  ======  ======  =====  ======  ======  ==============  =================
   Check  Source        Endpoints  Missing  Mean   5%      Median  95%    Min     Max     Worst (source)  Worst (reference)
   =====  ============  =========  =======  =====  ======  ======  =====  ======  ======  ==============  =================
   hold   placement     557        0        +0.86  -1.56   +0.14   +8.81  -4.74   +11.17  12.30           11.95            
   hold   global_route  557        0        +0.17  -1.55   -0.12   +3.66  -3.40   +7.69   12.09           11.95            
   setup  placement     177        0        -0.40  -6.14   -0.20   +4.35  -10.65  +6.50   14.87           16.95            
   setup  global_route  177        0        -7.52  -13.40  -6.78   -4.06  -16.51  -2.24   10.78           16.95            
   =====  ============  =========  =======  =====  ======  ======  =====  ======  ======  ==============  =================

Hold under the global-route estimate came within 3 ps of the extracted wires at 95% of the
endpoints (means -0.10 and +0.17 ps), so a hold margin ahead of routing covers nothing that the
ECO stage, which repairs on the extraction, does not cover again. Setup under the global-route
estimate read 7.5 ps (partition, 177 endpoints) to 8 ps (top, 3 endpoints) worse than the
extraction. The top's setup figure rests on three endpoints only.

What changed for release 1.1
----------------------------

* The tool's hold repair keeps to its margin (hook in tools/), and hold is repaired before
  routing only where it misses (margin 0 after the tree and on global routes): the margin is
  kept once, in the ECO stage on the extracted wires.
* Setup is repaired to 10 ps before routing, which the correlation above puts near 17 to 18 ps
  extracted, and to 15 ps in the ECO stage; a setup repair whose margin is met is left out.
* Each SRAM's clock now comes through its own gate, hung one buffer level above the flops' leaf
  buffers beside the SRAM, which clocks the SRAMs with the flops (records cp-05 to cp-11 and
  ec-13 to ec-22).

The top of ec-17 took 608 hold buffers (422 at the tree, 41 at global route, 145 in the ECO)
against 2,643. Its ECO stage's 145, by the same census::

   By endpoint class
   
   ==============  =========  =======
   Endpoint class  Endpoints  Buffers
   ==============  =========  =======
   flops           145        145    
   all             145        145    
   ==============  =========  =======
   
   By the endpoint's worst hold slack before the repair, ps
   
   ============  =========  =======
   Slack before  Endpoints  Buffers
   ============  =========  =======
   1 to 2        8          8      
   2 to 3        10         10     
   3 to 5        53         53     
   5 to 6        68         68     
   6 to 10       6          6      
   ============  =========  =======
   
   Buffers by class and slack before the repair
   
   ==============  ======  ======  ======  ======  =======
   Endpoint class  1 to 2  2 to 3  3 to 5  5 to 6  6 to 10
   ==============  ======  ======  ======  ======  =======
   flops           8       10      53      68      6      
   ==============  ======  ======  ======  ======  =======
   
