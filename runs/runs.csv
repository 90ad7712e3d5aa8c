run,date,commit,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,note
r01,2026-12-20,bb02475,synthesis,-109,,,n/a,n/a,11811.8,71289,trial synthesis at 16 receive lanes; RX_LANES set to 12
p01,2026-12-20,uncommitted,detailed placement,-131.9,-2007.9,20.9,n/a,n/a,,,stand-in copies of units that did not yet compile; first pass of the floorplan and scan scripts
p02,2026-12-20,uncommitted,detailed placement,-109.0,-4120.2,19.4,n/a,n/a,,,first placement of the real RTL at 16 receive lanes; crossing exceptions on swapped flops lost
p03,2026-12-20,uncommitted,detailed placement,-83.8,-3269.6,21.2,n/a,n/a,,,setup repair after detailed placement added; exceptions still lost
p04,2026-12-20,uncommitted,detailed placement,76.2,0.0,21.3,n/a,n/a,,,constraints read again after the scan swap; the flow still timed the lockup crossing (-119 ps inside repair)
p05,2026-12-20,uncommitted,detailed placement,41.3,0.0,21.8,n/a,n/a,,,lockup crossing cut by a false path; early check failed on the crossing bound and on scan_in
p06,2026-12-20,uncommitted,detailed placement,62.5,0.0,21.4,n/a,n/a,,,crossing bounded by set_max_delay; repair had used 27000 barred cells; early check failed on scan_in in func mode
p07,2026-12-20,uncommitted,detailed placement,49.8,0.0,16.9,n/a,n/a,11102.0,67235,12 receive lanes; barred cells kept out of repair; scan_in bounded in func mode; early check passes in both modes; rebuilt from an empty build with the same figures
c01,2026-12-20,uncommitted,clock tree,,,,n/a,n/a,,,RVT tree on the p07 placement without repair; insertion delay 331 to 350 ps at SS; register clock mux copied eleven times
c02,2026-12-20,uncommitted,clock tree,30.1,0.0,-130.4,n/a,n/a,,,LVT tree; macro clocks hung 63 ps early; func met; shift hold missed with the register tree 225 ps before the core tree
c03,2026-12-20,uncommitted,clock tree,30.1,0.0,10.0,n/a,n/a,12082.0,73253,register mux's scan clock delayed until both trees agree in shift mode; shift hold repaired in its own session
g01,2026-12-20,uncommitted,global route,27.5,0.0,3.6,4,n/a,,,4 gcell edges one track over the adjusted capacity on M6 with free tracks; detailed route went ahead
d01,2026-12-20,uncommitted,detailed route,,,,4,2607,,,all violations at the macro pin columns against the abstract's M4 supply stripes; fill stopped for want of LVT fillers
d02,2026-12-20,uncommitted,final,33.2,0.0,3.5,4,0,12169.2,73930,trimmed SRAM abstract; sign-off missed shift hold by 7.9 ps on clashing names and 16 slews on the scan enable tree; scan_out unbuffered
d03,2026-12-20,uncommitted,final,27.9,0.0,1.4,,0,,,plain names; held clock-step buffers; scan_out buffers; shift hold repaired after global route; sign-off missed 16 slews and one hold by 3.5 ps
d04,2026-12-20,uncommitted,final,32.3,0.0,4.9,3,0,12255.4,75196,nets named apart from cells; 20% slew margin; sign-off timing passed; 7 slews over on the clock gates' test enables
d05,2026-12-20,uncommitted,global route,-2.8,-2.8,12.3,3,n/a,,,every wire over 80 um cut before timing repair; tx_req missed setup; dropped
d06,2026-12-20,uncommitted,final,34.4,0.0,4.7,,0,,,slews held to half the limit before timing repair; sign-off timing passed; 5 slews over on the core mux select and the gates' test enables
d07,2026-12-20,0617e01,final,13.0,0.0,1.5,1,0,12257.2,75543,select inverters beside the muxes; test-mode nets cut at 60 um; sign-off slack and electrical passed (setup +11.3 ps and hold +3.6 ps there)
s01,2026-12-20,uncommitted,sign-off (all but function),42.8,0.0,-7.9,n/a,13,12169,,netlist unreadable on clashing clock-step names; shift hold and slews missed; see s01.rst
s02,2026-12-20,0617e01,sign-off (whole),11.3,0.0,3.6,n/a,12,12257,75543,25 checks passed; ir (VDD 5.19% VSS 4.56%) and 12 M4 spacing markers failed; see s01.rst
d08,2026-12-20,uncommitted,final,7.5,0.0,8.9,,0,,,route on the abstract copy with M5 blocked over the pin columns then mended against the kit's abstract; sign-off routing clean; sign-off setup +6.7 ps on tx_req
d09,2026-12-20,uncommitted,final,42.2,0.0,4.7,5,0,12264.7,74976,repair keeps 20 ps of setup; sign-off slack electrical routing and macros pass (setup +44.5 ps and hold +9.6 ps there)
d10,2026-12-20,bd3ee3d,final,42.2,0.0,4.7,5,0,12264.7,74976,d09 rebuilt from committed files with the same DEF figures; sign-off lvs drc and routing passed (0 router markers against the kit's abstract); see d01.rst
d11,2026-12-20,5a55019,final (ECO),21.4,0.0,16.8,5,0,12420.7,76962,ECO stage mends hold to 15 ps on extracted parasitics; sign-off slack electrical clocks routing macros pass (setup +20.2 ps and hold +16.2 ps there); see e01.rst
i01,2026-12-20,bd3ee3d,sign-off (power and ir),,,,n/a,n/a,,,ir on d10 with the 27 clock_early buffers' supply pins connected (as built they were on no net and the check stopped); VDD 5.27% (36.9 mV) at SRAM 6 and VSS 4.57% (32.0 mV) at SRAM 4 against 2.5%; 112.9 mW of which 71.5 in the SRAMs; see i01.rst
i02,2026-12-20,cb573f1,final,36.8,0.0,7.4,6,0,12295.4,75240,SRAM grid with M5 on every supply stripe and M6 and M7 over the macros; core M5 at 2.7 and M8 at 10.8 um; sign-off ir VDD 1.04% (7.3 mV) VSS 1.10% (7.7 mV); slack (+32.1 and +5.4 ps) electrical grid macros lvs and drc passed; routing passed but for the stale M4 pending row; see i01.rst
k01,2026-12-20,bd3ee3d,final,42.3,0.0,4.7,11,0,12264.7,74976,baseline from an empty build; scan_clk insertion 318.3 to 347.3 ps at SS in shift mode (360.6 ps latest in the targets check); macro clocks -41.4 to -24.1 ps at FF; sign-off clocks and slack passed (setup +44.5 ps and hold +9.6 ps there); see k01.rst
k02,2026-12-20,a04dc73,final,37.5,0.0,10.1,7,0,12292.0,75131,scan clock trunk driven by its port buffer; schedule planned at SS and FF; targets check passed in both modes at both corners (scan_clk 317.1 ps at SS); sign-off clocks and slack passed (setup +40.0 ps and hold +9.7 ps there); route stage finished by hand after the pass against the kit's SRAM abstract left 2 M4 spacing violations; see k01.rst
d12,2026-12-20,2b20586,final (ECO),33.1,0.0,17.7,,0,,,"new power grid with the ECO stage; sign-off grid power and ir passed (worst rail 1.10%, 7.7 mV; 112.8 mW)"
d13,2026-12-20,193c562,route,,,,,3,,,clock changes merged; the second router pass left 3 markers at macro 5 pin waddr_in[5] and stopped the flow; see d13.rst
d13c,2026-12-20,193c562+,route (ECO),,,,,3,,,marked net rerouted from a new global route in the ECO stage: the same 3 markers and a short that stops extraction; see d13.rst
d13d,2026-12-20,c70d415,final (ECO),11.3,0.0,17.6,,0,12427.9,77307,M3 keep-out 0.5 um along each SRAM pin column; 0 markers after the second pass; setup +11.3 ps on tx_req[1]; see d13.rst
d14,2026-12-20,7d40029,final (ECO),23.6,0.0,17.6,,0,,,ECO stage repairs setup below 20 ps before hold: one hold buffer sized down on tx_req[1] (11.3 to 25.8 ps); make eco alone in 3.3 minutes
s03,2026-12-20,7d40029,make signoff (clean clone),20.1,0.0,17.5,n/a,0,12427.9,77307,SIGNOFF PASS with 27 checks passed; every own check passed; see s03.rst
rel1,2026-12-20,8598517,sign-off --release (s03 layout),20.1,0.0,17.5,n/a,0,12427.9,77307,SIGNOFF PASS under the release bars with 28 checks passed; release 1.0; see s03.rst
s04,2026-12-20,8598517,make signoff (clean clone of the release commit),20.1,0.0,17.5,n/a,0,12427.9,77307,SIGNOFF PASS with 27 checks passed; every own check passed; final DEF identical to s03; see s03.rst
v02,2026-12-20,e7b02ba,views and read-back (s03 layout),,,,n/a,,,,func and shift models at SS and FF; 1420 func and 1452 shift ports within 0.8 ps of the block in both readers; three bad inputs failed; see v02.rst
e02a,2026-12-20,1e79079,final (functional ECO),23.6,0.0,17.6,n/a,0,,,lane lock lost ECO with the release's ECO repair; flow figures; frozen placement failed on release gate _082944_ moved by one row after resizing; see e02.rst
e02b,2026-12-20,f4a8b77,final (functional ECO),20.1,0.0,17.5,n/a,0,12449.8,77493,release cells held in repair; 135 cells in and 61 out with 112 repair buffers; sign-off slack clocks electrical frozen equiv pass; lane_locked_last[7] 45 um from its clock leaf (clock slew 45.7 ps); see e02.rst
e02,2026-12-20,7b1a738,final (functional ECO),22.3,0.0,17.5,n/a,0,12449.2,77486,new registers pulled toward their clock leaf; sign-off slack clocks electrical frozen equiv pass; clock slew 38.7 ps; scan-sim targets and check pass; see e02.rst
s05,2026-12-20,e42fadc,make signoff (release 1.0 and the ECO; clean clone),22.3,0.0,17.5,n/a,0,12449.2,77486,SIGNOFF PASS for release 1.0 (27 checks; DEF equal to s03) and the ECO (28 checks with frozen); every own check and the Murphi models passed; see s05.rst
rel2,2026-12-20,7d36d74,sign-off --release of release 1.0 and the ECO (s05 layouts),22.3,0.0,17.5,n/a,0,12449.2,77486,SIGNOFF PASS under the release bars: 28 checks for release 1.0 and 29 for the ECO; release 1.1; see s05.rst
m01,2026-12-21,904d6b6,census of release 1.1 (s05 layout),22.3,0.0,17.5,n/a,,12449.2,77486,area and power by class; 2915 of 6543 hold buffers on scan hops; post-route stage of 1.0 added 1903 where 56 ends missed; see m01.rst
m02,2026-12-21,084afb3,scan enable proof (1.0 and 1.1 layouts),,,,n/a,,,,every SE pin traced to scan_en and at 0 in func mode; the exception removes exactly the SI hold checks; four bad inputs failed; see m02.rst
m03,2026-12-21,56d5279,hold timing of the flow against sign-off (1.0 and 1.1 layouts),,,,n/a,,,,flow extraction reads hold up to 2.9 ps better than sign-off; with sign-off's SPEF within 0.08 ps; two-corner session 6 ps better at a port; see m03.rst
t01a,2026-12-21,b7f8a96,final (release 1.2 trial without clock gates),41.4,0.0,9.7,n/a,0,10687.9,71185,fractional-drive cells free; power 109.17 mW at sign-off's power check; hold buffers 1.57%; see t01.rst
t01b,2026-12-21,b7f8a96,final (release 1.2 trial with clock gates),8.6,0.0,10.9,n/a,0,10565.6,68435,1657 inferred clock gates; power 99.81 mW; core_clk insertion 374 ps at SS against 350 and offsets off plan; see t01.rst
t02,2026-12-21,79010cd,sign-off (release 1.2 layout),50.6,0.0,4.5,n/a,0,10619.6,69844,29 of 30 checks passed and record had no row yet; power 109.19 mW; hold buffers 0.79%; see t02.rst
w01,2026-12-21,8f4ed4f,DRC draws with seeds 2 to 7 (release 1.2 layout of s06),,,,n/a,0,,,six further draws all pass with no judged marker; 182 distinct windows of 273 with the sign-off's own draw (178 in a first count on a wrong grid); see w01.rst
s06,2026-12-21,e1326c0,make signoff (releases 1.0 and 1.1 rebuilt and release 1.2; clean clone beside the lock),50.6,0.0,4.5,n/a,0,10619.6,69844,SIGNOFF PASS for 1.0 (28 checks) and 1.1 (29) with DEFs equal to s03 and s05 and for 1.2 (29) with both goals met; every own check and the Murphi models passed; see s06.rst
rel3,2026-12-21,5cb6282,sign-off --release of releases 1.0 and 1.1 and 1.2 (s06 layouts; clone beside the lock),50.6,0.0,4.5,n/a,0,10619.6,69844,SIGNOFF PASS under the release bars with lock passing: 29 checks for 1.0 and 30 each for 1.1 and 1.2; release 1.2; see s06.rst
w01b,2026-12-21,5cb6282,DRC draws with seeds 8 to 13 (release 1.2 layout of s06),,,,n/a,0,,,six more draws pass with no judged marker; 219 distinct windows of 273 in thirteen draws; see w01.rst
q01,2026-12-21,91e80fa,sign-off rtl check alone and with patience 2 (release 1.0 DEF),,,,n/a,n/a,,,"683 compare points left to random cycles on a lightly loaded machine, 96 with patience 2 under a load of 17; see q01.rst"
h01,2026-12-21,44028fc,hold ECO on the routed release 1.2 (sign-off timing and layout checks),50.6,0.0,10.1,n/a,,,,"231 delay cells; every class of end at least 10.1 ps at FF in both modes; superseded by f01; see h01.rst"
b01,2026-12-21,78312b1,release 1.3 bench and mutant draws (sources only),,,,n/a,n/a,,,"limits run added; the 63-rows-ahead case fails on the release 1.1 RTL; draws 28/19 29/20 29/18 26/18 of 30/20; see b01.rst"
f01,2026-12-21,f4a7cec,release 1.3 layout (functional and hold ECOs on release 1.2) and whole sign-off,21.1,0.0,10.1,n/a,0,10647.3,70246,"29 checks pass and record fails, since the run had no --record; the bench sources were rebuilt during the run; see f01.rst"
w02,2026-12-21,76042e3,DRC draws with seeds 2 to 6 (release 1.3 layout of f01 and s07),,,,n/a,0,,,"five further draws pass with no judged marker; 173 distinct windows of 273 in six draws; see w02.rst"
s07,2026-12-21,76042e3,make signoff-1.3 (release 1.2 layout current and release 1.3 built; clean clone beside the lock),21.1,0.0,10.1,n/a,0,10647.3,70246,"SIGNOFF PASS for 1.3 (29 checks) with lock passing and the release 1.2 DEF as released; every own check of 1.3 passed; see s07.rst"
s08,2026-12-21,977adac,make signoff SIGNOFF_FLAGS=--release (all four releases from an empty build; clean clone beside the lock),21.1,0.0,10.1,n/a,0,10647.3,70246,"release runs: SIGNOFF PASS for 1.0 (29 checks), 1.1, 1.2 and 1.3 (30 each) with lock and record passing; DEFs of 1.0 to 1.2 as released and 1.3 as in s07; every own check passed; rtl left 96 points in each run; the Murphi models failed for want of rumur and passed after it was installed; see s08.rst"
g01,2026-12-21,9c68974,kufstein_gbx16 trial synthesis and detailed placement,59.0,0.0,21.6,n/a,n/a,12213.1,70981,"first synthesis and placement at 16 receive lanes; cells by unit; outline 205.362 x 128.520 um by release 1.0's rule; RTL frozen; see g01.rst"
g02,2026-12-21,8145ad1,kufstein_gbx16 first full pass: clock tree to GDS and views; whole sign-off in a work tree of be16233,48.6,0.0,10.1,11 edges at global route,0,12064,,"sign-off FAIL on record only (no --record); lock not applicable outside the checkout; 27 checks pass; hold by class at FF >= 10.1 ps; see g02.rst"
s09,2026-12-21,df61d1f,make releases in clean clones of b94e4d1 and df61d1f beside the lock (layouts of releases 1.0 to 1.3 only),,,,n/a,n/a,,,"all four DEFs byte for byte as released and abstracts equal, twice; no sign-off run; see s09.rst"
g03,2026-12-21,ed98787,make signoff-gbx16 (kufstein_gbx16 from a clean clone beside the lock to GDS and views; own checks; whole sign-off with --record),48.7,0.0,10.1,n/a,0,12064,70973,"SIGNOFF PASS (28 checks, lock passing); DEF as in g02; every own check passed; hold by class at FF >= 10.1 ps; see g03.rst"
n01,2026-12-22,ddec08b,release 1.4 new layout (make layout-1.4 at ee88111) and make signoff-1.4 in the working build,4.7,0.0,15.6,n/a,0,10807.5,62970,"SIGNOFF PASS (29 checks, lock passing); every own check passed; hold by class at FF >= 15.6 ps; hold buffers 2.35%; the mend cases fail on release 1.3 and pass on 1.4; see n01.rst"
g04,2026-12-22,cd8f3dc,kufstein_gbx16 on release 1.4's sources with twelve credits: second layout (make layout-gbx16 at b1ce727) and make signoff-gbx16 in the working build,49.4,0.0,12.8,n/a,0,12688.8,74194,"SIGNOFF PASS (28 checks, lock passing); an earlier layout with post-route hold repair to 10 ps failed the hold goal at 5.96 ps; own check of the pin order failed on the first outline's table and passed once it was written again; hold by class at FF >= 12.8 ps; mutants 27/30, 17/20; see g04.rst"
n02,2026-12-22,adb64d7,make signoff-1.4 SIGNOFF_FLAGS=--release (release 1.2 layout current and release 1.4 built from an empty build; clean clone beside the lock),4.7,0.0,15.6,n/a,0,10807.5,62970,"release run: SIGNOFF PASS (30 checks) with lock and record passing; DEF as in n01; every own check passed; hold by class at FF >= 15.6 ps; release 1.4; see n02.rst"
s10,2026-12-23,a862662,make signoff in a clean clone beside the lock with an empty build folder and empty HOME (layouts of releases 1.0 to 1.4 and kufstein_gbx16; own checks; Murphi models; six sign-off runs with --record),,,,n/a,0,,,"make packages installed rumur and pytest; every DEF as in its recorded run; SIGNOFF PASS in all six (lock passing); every own check and model passed; figures within 0.005% of runs/signoff.csv; 2 h 35 min; see s10.rst"
g05,2026-12-23,5dd500d,make signoff-gbx16 in a clean clone beside the lock with an empty build folder and empty HOME (kufstein_gbx16 layout and views; its nine own checks now with four-state simulation; scan-enable proof and its bad inputs; equivalence; whole sign-off with --record),49.4,0.0,12.8,n/a,0,12688.8,74194,"SIGNOFF PASS (28 checks, lock passing); DEF as in g04 and s10; all nine own checks passed (four-state simulation of RTL and placed netlist with no unknown output; scan-enable proof; 4 of 4 bad inputs failed it; equivalent); hold by class at FF >= 12.8 ps; a first start stopped at make packages on the package manager's lock held by a CI rehearsal; 44 min; see g05.rst"
