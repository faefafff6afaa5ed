run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
cse_tile_place,cse_tile,global placement func,195.3,0,-14.1,,,2066,43dc839,"SS, 5% OCV, ideal clocks, no repair; 45.144 x 94.5 um, 57.0% after scan swap"
cse_tile_place,cse_tile,global placement capture,195.3,0,-14.1,,,2066,43dc839,"as func (scan_en low, 1 ns)"
cse_tile_place,cse_tile,global placement shift,4250.4,0,-14.1,,,2066,43dc839,5 ns; registers behind clock gates untimed in OpenSTA with scan_en high
cse_tile_route,cse_tile,global placement func,169.4,0,-9.2,,,2369,8d7d405,"50.544 x 84.24 um, SDFHx1 swapped, 4 chains of 965 stitched; SS, ideal clocks"
cse_tile_route,cse_tile,clock tree func,130.6,0,-7.9,,,2781,8d7d405,"SS setup, FF hold, placement parasitics; 3241 hold buffers; 68% utilization"
cse_tile_route,cse_tile,global route flow mode,15.8,0,-0.2,0,,2781,8d7d405,"setup at SS (scan_en to clock gates), hold at FF; 36.5% of routing resources"
cse_tile_route,cse_tile,signoff func,110.8,0,-1.6,0,0,2758,8d7d405,"sign-off extraction; setup SS, hold FF; hold 3.1 ps at SS; SIGNOFF FAIL (structure, slack, electrical, record)"
cse_tile_route,cse_tile,signoff shift,2680.0,0,-1.6,0,0,2758,8d7d405,5 ns phase clock; same hold endpoint as func
cse_tile_route,cse_tile,signoff capture,110.8,0,-1.6,0,0,2758,8d7d405,as func
cse_place,cse,global placement flow mode,-1317.1,-7222441,,,,6101,8237cb9,"estimate (tile abstract 60.966 x 84.24, bank typical); 661.5 x 124.47 um, 5.31:1, 2 um channels; SS, ideal clocks; all on the scan enable's new tree; placer congestion 1.15"
cse_place,cse,detailed placement flow mode,-171.1,-11227,-7.3,,,6165,8237cb9,"estimate; after electrical and setup repair, scan_en free at 0 ps; worst path hold_bucket_a to tx_evt_ready (RTL depth)"
cse_route,cse,clock tree flow mode,-809.2,-332222,-354.4,,,8012,8237cb9,"estimate; first tree, ICGx1 gates; SS setup, FF hold, placement parasitics; latency 983 to 1475 ps, 423 delay buffers, 10694 hold buffers"
cse_route,cse,global route probe,,,,30797,,8012,8237cb9,"estimate; first tree; 5 rounds against overflow; 11000 over the tile row (211 nets), 4340 in the north band middle"
cse_route,cse,clock tree flow mode,-628.7,-219271,-396.3,,,7540,8237cb9,"estimate; second tree, gates upsized to ICGx4 SLVT; insertion 731 to 1300 ps; 8523 hold buffers; nine gates cloned by repair"
cse_route,cse,clock tree shift,-646.6,-20822,-801.3,,,7540,8237cb9,estimate; SS; hold from the cloned phase 1 gate carrying the pin clock; FF hold -780.9
cse_route,cse,global route probe,,,,29007,,7540,8237cb9,estimate; second tree; 5 rounds against overflow; stopped before detailed routing
cse_tile_signoff,cse_tile,global placement func,192.2,0,-9.2,,,2377,fedfde3,"60.966 x 84.24 um, placed at 47.9% for 58% routed; SS, ideal clocks"
cse_tile_signoff,cse_tile,clock tree func,158.8,0,-0.2,,,2921,fedfde3,"SS setup, FF hold, placement parasitics; 644 port buffers, 4386 hold buffers at a 10 ps margin; 59% utilization"
cse_tile_signoff,cse_tile,global route flow mode,19.7,0,6.6,0,,2921,fedfde3,"setup at SS (scan_en to clock gates), hold at FF; 31.1% of routing resources"
cse_tile_signoff,cse_tile,signoff func,115.7,0,4.1,0,0,2894,fedfde3,"sign-off extraction; setup SS, hold FF; hold 20.8 ps at SS; 58.7% utilisation; SIGNOFF PASS (recorded run on the first build: 112.5 / 4.5)"
cse_tile_signoff,cse_tile,signoff shift,2664.7,0,4.1,0,0,2894,fedfde3,5 ns phase clock; hold endpoint as func
cse_tile_signoff,cse_tile,signoff capture,115.7,0,4.1,0,0,2894,fedfde3,as func
cse_second_pass,cse_tile,signoff func,115.7,0,4.1,0,0,2894,58865e3,"tile rebuilt from the same sources on a new machine: same figures at every stage; SIGNOFF PASS again"
cse_second_pass,cse,global route probe,,,,9874,,6165,58865e3,"estimate; placed top, north band 24 um; 5 rounds; 5885 at zero capacity over the tile row; steering cells in the south band"
cse_second_pass,cse,global placement flow mode,-796.5,-3801129,-5.3,,,6225,2137522,"estimate; north band 30 um, 661.5 x 130.41 um (5.07:1); SS, ideal clocks, no repair"
cse_second_pass,cse,global route probe,,,,1495,,6225,2137522,"estimate; placed top; 5 rounds; crossbar centre"
cse_second_pass,cse,detailed placement flow mode,10.2,0,-5.2,,,6269,2137522,"estimate; after repair, SS, ideal clocks; every path of func and capture; meets R7"
cse_second_pass,cse,clock tree flow mode,-314.6,-25608,-75.0,,,7714,4f18f80,"estimate; 12130 hold buffers; phase 1 gate cloned by the tree builder; without scan_en, chain and phase gate paths -152.4 ps over 83 endpoints"
cse_second_pass,cse,detailed placement flow mode,-105.0,-27356,-4.7,,,6522,d74ea85,"estimate; late enables on load muxes; look-up load after the grant now drives about 150 muxes"
cse_second_pass,cse,clock tree flow mode,-377.7,-218824,-140.8,,,7653,d74ea85,"estimate; phase gates firm under the clock pin; insertion 327 to 732 ps; 8465 hold buffers; shift -326.7 / -605.1"
cse_second_pass,cse,global route probe,,,,6861,,7653,d74ea85,"estimate; clocked top; 5 rounds; middle of the north band"
cse_second_pass,cse,detailed placement flow mode,-106.2,-25445,-4.7,,,6551,e7f85f8,"estimate; chains stitched by clock net"
cse_second_pass,cse,clock tree flow mode,-334.4,-214843,-127.6,,,7332,e7f85f8,"estimate; insertion 327 to 718 ps; 3694 hold buffers; shift -330.5 / -593.6"
cse_second_pass,cse,global route probe,,,,8866,,7332,e7f85f8,"estimate; clocked top; 5 rounds; middle of the north band"
cse_second_pass,cse,detailed placement flow mode,-84.3,-6824,-5.3,,,6476,f5ecfce,"estimate; north band 36 um, 681.804 x 136.35 um (5.00:1), 4.53 um channels"
cse_second_pass,cse,global route probe,,,,1,,6476,f5ecfce,"estimate; placed top after repair; 5 rounds (1700 for the 30 um band at this stage)"
cse_second_pass,cse,clock tree flow mode,-210.8,-76178,-148.5,,,7265,f5ecfce,"estimate; insertion 313 to 686 ps; 3438 hold buffers; shift -193.1 / -547.8"
cse_second_pass,cse,global route probe,,,,38,,7265,f5ecfce,"estimate; clocked top; 5 rounds"
cse_second_pass,cse,global route flow mode,-400.1,-203139,-86.1,0,,7265,f5ecfce,"estimate; 11 rounds to zero overflow; hold -12.1 at SS; detailed routing not started (setup far from met)"
cse_second_pass,cse,detailed placement flow mode,11.9,0,-4.4,,,6683,55efbb4,"estimate; copy return registered at the tile; SS, ideal clocks, after repair; every path of func and capture; meets R7"
cse_second_pass,cse,clock tree flow mode,-136.1,-16027,-223.4,,,7585,55efbb4,"estimate; report session; the repair session ended at -24.7 ps setup over 3 endpoints and -68.1 ps hold; insertion 301 to 744 ps; shift -298.6 / -598.1"
cse_second_pass,cse,global route flow mode,-241.0,-210504,-192.1,0,,7585,55efbb4,"estimate; 16 rounds to zero overflow; hold -133.7 at SS; detailed routing not started"
cse_third_pass,cse,clock tree trial as before,-402.4,,-207.6,,,,55efbb4,"estimate; scratch session on the 55efbb4 placement; global-route parasitics, no repair; insertion 293.4 to 705.7 ps"
cse_third_pass,cse,clock tree trial repair of long clock nets,-356.8,,-173.4,,,,55efbb4,"estimate; as above with -repair_clock_nets; insertion 306.7 to 688.0 ps; taken"
cse_third_pass,cse,clock tree trial buffers every 50 um,-415.0,,-339.1,,,,55efbb4,"estimate; as above with -distance_between_buffers 50; insertion 302.1 to 835.7 ps"
cse_third_pass,cse,detailed placement flow mode,7.5,0,-5.3,,,,6cf4b49,"estimate; head registers; SS, ideal clocks, after repair; shift +137.5 / +27.9"
cse_third_pass,cse,clock tree flow mode,-154.1,-17391,-64.8,,,,6cf4b49,"estimate; report session; repair session -42.7 ps / -21.1 ps; insertion 266.8 to 622.6 ps; shift +101.9 / -61.5"
cse_third_pass,cse_tile,sign-off rebuilt,113.5,0,5.0,,0,,6cf4b49,"routed again from the unchanged clocked database; same abstract and netlist, Liberty within 0.5 ps; SIGNOFF PASS"
cse_third_pass,cse_tile,sign-off rebuilt,91.7,0,5.3,,0,,129b13d,"antenna step's incremental route before its legalisation; global route -6.1 ps at SS; SIGNOFF PASS with the record renewed"
cse_third_pass,cse,global route flow mode repair,-214.9,-98858,,0,,,129b13d,"estimate; repair session after setup repair; worst on scan_phase into the phase 3 gate (flow-mode budget); 18 rounds to zero overflow"
cse_third_pass,cse,global route flow mode no repair,-997.2,-622516,-255.6,0,,,129b13d,"estimate; scratch copy without repair; a 40 um net read 1,147 ps, figure not trusted"
cse_third_pass,cse,detailed placement flow mode,10.4,0,-4.7,,,,dc0e7b8,"estimate; merge output buffer; 36,743 cells; SS, ideal clocks, after repair; shift +140.4"
cse_third_pass,cse,clock tree flow mode,-127.1,-68970,-74.1,,,,dc0e7b8,"estimate; report session; repair session -84.5 ps / -17.9 ps; worst on the grant into the head and look-up enables; shift +34.4 / -48.3 at FF (+5.1 after the shift repair)"
cse_third_pass,cse,detailed route trial final flow mode,41.4,0,-87.4,,0,,129b13d,"read without wire parasitics, wrong (see cse_fourth_pass); scratch copy of run G without global-route repair, four threads; router 30,148 / 5,572 / 4,005 / 162 / 0 violations over five passes, 1 h 47 min; extracted; hold -54.3 at FF; func hold -15.8 at FF; shift +305.5 / -22.0 at SS; no ECO, no sign-off run"
cse_fourth_pass,cse,global route flow mode,-347.1,-392128,-143.8,0,,59968,dc0e7b8,"run I from run H's clocked database, twelve threads, no repair; global-route parasitics, not trusted; 10 min 25 s"
cse_fourth_pass,cse,detailed route,,,,,0,,dc0e7b8,"run I; 19,711 / 4,053 / 3,387 / 160 / 12 / 8 / 8 / 0 violations, 38 min, no antenna violation"
cse_fourth_pass,cse,final flow mode report,-379.6,-250273,-75.8,,,,dc0e7b8,"run I after the routed ECO and fill, extraction read back per corner (hold -67.2 at SS); before that fix the same session read +16.6 / -62.3, wrong"
cse_fourth_pass,cse,sign-off func,-379.6,-89400,-75.8,,,,dc0e7b8,"run I full sign-off run of signoff/cse.toml; 1,231 setup endpoints at SS; hold -60.4 at SS; estimates (tile views, typical-only bank)"
cse_fourth_pass,cse,sign-off shift,,,-75.8,,,,dc0e7b8,"run I; hold 1,330 endpoints at FF, scan inputs of the top's flops; output hold -5.8 at FF"
cse_fourth_pass,cse,ECO trial flow mode,-147.2,-96085,-93.5,,,,dc0e7b8,"trial: the ECO with extraction read back (b6f299c), on run I's route before its ECO; setup repair from -280.7 ps at SS, hold repair over 4,048 endpoints then running"
cse_fifth_pass,cse_tile,final flow mode report,6.6,0,4.1,,0,,69ac1e3,"tile rebuilt by make with the committed flow, six threads; extraction read back; func and capture +119.1 at SS; insertion 206.2 to 237.0 ps at SS"
cse_fifth_pass,cse_tile,sign-off,119.1,0,4.1,,0,2894,69ac1e3,"same abstract and netlist as the 129b13d build; SIGNOFF PASS with the record renewed (setup had moved from 91.7)"
cse_fifth_pass,cse,detailed placement flow mode,14.7,0,-5.5,,,,c093e68,"run K, estimate; new RTL; SS, ideal clocks, after repair"
cse_fifth_pass,cse,clock tree flow mode,-219.3,-162171,-101.6,,,,c093e68,"run K, estimate; report session with the platform's clock wire estimate; repair session -117.0 ps after repair, 3,684 hold buffers; shift session +11.1 / +5.0"
cse_fifth_pass,cse,global route,,,,0,,,c093e68,"run K; 25 extra rounds to no overflow (run I 13); 1,110,558 um; 36 min 41 s; no repair"
cse_fifth_pass,cse,detailed route flow mode,-562.1,-532324,-372.3,,0,,c093e68,"run K, estimate; 29,868 / 5,928 / 4,080 / 144 / 1 / 1 / 0 violations, 43 min 56 s; extracted; the phase 3 branch to the hold queues up to 650 ps late"
cse_fifth_pass,cse,routed ECO stopped,-538.2,,-367.1,,,,cb14fa2,"run K; slew repair of 631 nets, setup repair, 259 hold buffers, 229 endpoints left for want of setup slack; stopped in its global route"
cse_fifth_pass,cse,sign-off func,-562.1,-525700,-372.3,,,,c093e68,"run K2 (run K's route without the ECO, fill, GDS); 1,233 setup endpoints at SS; hold -301.5 at SS; insertion 321 to 1,022 ps at SS; estimates (tile views, typical-only bank)"
cse_fifth_pass,cse,sign-off shift,-427.9,-3385,-348.1,,,,c093e68,"run K2; hold 1,125 endpoints at FF"
cse_sixth_pass,cse,clock tree trial C committed tree,-556.0,-103700,-105.8,,,,93a92aa,"estimate; run K's placement, tree builder's estimate (M5 clock wires), no repair; registers 426 to 612 ps; on a 5-round global route -645.0 / -88.1"
cse_sixth_pass,cse,clock tree trial A split by band,-363.6,-13600,-287.4,,,,93a92aa,"estimate; as C with the phase trees split by band; registers 630 to 797 ps; global route -464.0 / -291.2"
cse_sixth_pass,cse,clock tree trial B split and 60 um,-327.6,-25700,-243.9,,,,93a92aa,"estimate; A with a buffer at least every 60 um; registers 576 to 760 ps; global route -384.4 / -247.5; taken (5615d9b)"
cse_sixth_pass,cse,clock tree trial D gate clones,-1279,,-159.8,,,,93a92aa,"estimate; B with 294 data clock gate clones, their enable and scan enable nets unrepaired; registers 517 to 681 ps; not taken"
cse_sixth_pass,cse,clock tree flow mode,-192.5,-49300,-177.8,,,60539,5615d9b,"run L, estimate; scripts of 5615d9b by hand from run K's 4_detail, twelve threads; report session (platform clock wires); repair session -98.2 / +1.0 at the M5 estimate; hold -86.7 at SS"
cse_sixth_pass,cse,global route flow mode,-821.4,-255200,-311.2,0,,,5615d9b,"run L, estimate; 31 min; 1,195,614 um; no repair; hold -295.2 at SS"
cse_sixth_pass,cse,detailed route flow mode,-935.5,-252900,-242.9,,0,,5615d9b,"run L, estimate; extracted before the ECO; hold -236.3 at SS; the ECO stopped when the machine was replaced, with every result of the run"
cse_sixth_pass,cse_tile,final flow mode report,3.1,0,5.3,,0,,5615d9b,"run M, tile rebuilt by make on a new machine, six threads; func +91.7 at SS; insertion 206.2 to 237.5 ps at SS"
cse_sixth_pass,cse_tile,sign-off,91.7,0,5.3,,0,2894,5615d9b,"run M; first run failed only the record (+119.1 recorded); SIGNOFF PASS with the record renewed"
cse_sixth_pass,cse,detailed placement flow mode,14.7,0,-5.5,,,,5615d9b,"run M, estimate; make from an empty build, twelve threads; as run K"
cse_sixth_pass,cse,clock tree trial B0 on run M,-302.3,-24600,-243.9,,,,5615d9b,"estimate; run M's placement, tree as committed, slew repair, no timing repair, M5 estimate; registers 484 to 760 ps (mean 656); hold -171.2 at FF"
cse_sixth_pass,cse,clock tree trial D40 on run M,-275.4,-39900,-128.4,,,,5615d9b,"estimate; B0 with 190 clones of 103 data clock gates (40 um groups); registers 379 to 657 ps (mean 556); hold -96.1 at FF"
cse_sixth_pass,cse,clock tree flow mode,-192.5,-49609,-177.8,,,60537,5615d9b,"run M, estimate; report session (platform clock wires), as run L; hold -86.7 at SS; insertion 497.5 to 949.6 ps at SS; shift -103.7 / -70.2 at FF"
cse_sixth_pass,cse,global route flow mode,-786.9,-162321,-264.5,0,,,5615d9b,"run M, estimate; 31 min, 26 extra rounds; 1,164,114 um; hold -259.1 at SS; worst: migration bus from crossbar port 0 to tile 7's input register through weak buffers over detoured wires"
cse_sixth_pass,cse,clock tree flow mode,-158.3,-61806,-103.4,,,60603,5615d9b,"run N, estimate; run M's placement with 190 data clock gate clones (scratch checkout), four threads; report session; hold -27.1 at SS; insertion 393.7 to 745.2 ps at SS; not taken"
cse_sixth_pass,cse,global route flow mode,-891.1,-174636,-374.2,0,,,5615d9b,"run N, estimate; 28 extra rounds; 1,159,458 um; hold -366.2 at FF; stopped here"
cse_sixth_pass,cse,global route trial clocks M5 to M7,-946.6,-547896,-442.4,0,,,5615d9b,"estimate; run M's tree routed with the clock nets on M5 to M7 instead of M4 to M7, two threads; 1,172,016 um; hold -432.0 at SS; not taken"
cse_sixth_pass,cse,global route trial critical nets,-786.9,-162321,-264.5,0,,,5615d9b,"estimate; run M's tree routed with -critical_nets_percentage 10, two threads; the same wire length and figures as run M's route at twelve threads"
cse_sixth_pass,cse,detailed route flow mode,-761.1,-150509,-250.0,,0,,5615d9b,"run M, estimate; 30,149 / 6,013 / 4,224 / 166 / 17 / 0 violations, 38 min 30 s; 988,489 um; extracted before the ECO; hold -245.1 at SS"
cse_sixth_pass,cse,global route trial a tenth held back,-93.0,-12014,-41.8,0,,,09965f9,"estimate; run M's tree routed with a tenth of each layer's tracks held back instead of a quarter, three threads; 6 extra rounds, 975,859 um, about 4 min; hold -13.1 at SS; taken (groute_layer_adjustment)"
cse_sixth_pass,cse,routed ECO stopped,,,,,,,5615d9b,"run M; slew repair (810 slew and 9 load misses, 539 buffers), setup repair, 3,671 hold buffers (none left), 12,149 new or resized cells; its global route 1,248,607 um; stopped in its detailed route when trial T3 showed the cause"
cse_sixth_pass,cse,detailed route flow mode,,,,,0,,09965f9,"run O: run M's tree and trial T3's global route, the flow's route of 09965f9 by hand, twelve threads, no ECO; 30,224 / 6,897 / 5,366 / 188 / 13 / 4 / 4 / 0 violations, 46 min 33 s; 884,659 um; no antenna violation"
cse_sixth_pass,cse,final flow mode report,-107.1,-26136,-92.6,,0,,09965f9,"run O, estimate; fill and GDS in 67 s; extraction read back; hold -37.2 at SS; worst setup from the scan enable port (flow mode) and flip_owner_b into stream 2's look-up; worst hold mig_addr into port 0's migration bus register"
cse_sixth_pass,cse,sign-off func,-107.1,-23060,-92.6,,,,09965f9,"run O full sign-off run of signoff/cse.toml; 673 setup endpoints at SS; hold -13.6 at SS, 2,133 endpoints at FF; port register skew 97.5 ps; clock slew 220.1 ps at TT; insertion 479.2 to 838.3 ps at SS; estimates (tile views, typical-only bank)"
cse_sixth_pass,cse,sign-off shift,-22.5,-338,-154.1,,,,09965f9,"run O; hold -174.0 at SS; 673 hold endpoints at FF, configuration hold registers into the pair registers' scan inputs"
cse_sixth_pass,cse,sign-off capture,-565.0,-36640,-192.6,,,,09965f9,"run O; APB address port into the read data register, 728 endpoints; hold at SS"
cse_sixth_pass,cse,flat timing func,-718.0,-25502,-12.5,,,,09965f9,"run O, make flat-timing; scan phase port into the phase gates' enables, then -107.1 as in sign-off; at FF setup -176.2, hold -92.6; shift -137.7 / -343.6; capture -716.6 / -192.6 at SS; fails"
cse_seventh_pass,cse,detailed placement flow mode,-6.9,-20,19.1,,,,737c560,"run P, make from the floorplan; 583 port buffers; ideal clocks; shift +127.6 / +38.8"
cse_seventh_pass,cse,clock tree flow mode report,-187.7,-43468,-73.7,,,,737c560,"run P; trunk 5 delay buffers; hold -196.6 at FF; insertion 510.1 to 990.7 ps at SS (mean 754.8); repair session after: -104.8 / -45.6"
cse_seventh_pass,cse,global route,-120.8,-40306,-46.0,0,,,737c560,"run P; 5 extra rounds; 979,326 um; hold -96.1 at FF; estimate"
cse_seventh_pass,cse,detailed route before ECO,-111.5,-29591,-94.9,,0,,737c560,"run P; 47 min 41 s; 887,744 um; hold -138.6 at FF; extracted"
cse_seventh_pass,cse,routed ECO flow mode,-189.4,-120820,-8.8,,0,,737c560,"run P; trunk 2 more buffers; 4,976 new or resized cells; 895,527 um; worst setup from the scan enable port (flow mode only); hold -54.6 at FF"
cse_seventh_pass,cse,sign-off func,-130.6,-20810,-54.6,,,,737c560,"run P full sign-off of signoff/cse.toml, SIGNOFF OPEN, 25 passed; 485 setup endpoints at SS; hold -4.7 at SS, 986 endpoints at FF; port register skew 57.7 ps; clock slew 219.8 ps at TT; insertion 504.2 to 901.9 ps at SS; estimates (tile views, typical-only bank)"
cse_seventh_pass,cse,sign-off shift,6.5,0,-54.6,,,,737c560,"run P; hold -29.4 at SS (APB address into its input register), 330 endpoints at FF"
cse_seventh_pass,cse,sign-off capture,-130.6,-20810,-55.7,,66,,737c560,"run P; func paths, no APB path; hold -41.9 at SS, 1,088 endpoints at FF; drc 66 M4.S.2 inside the banks' streamed LEF bodies"
cse_seventh_pass,cse,flat timing func,-130.6,-20814,-54.6,,,,f2cff70,"run P, make flat-timing; hold -8.1 at SS; capture -130.6 / -42.1 at SS, -55.7 at FF; fails"
cse_seventh_pass,cse,flat timing shift,6.5,0,-54.6,,,,798adf0,"run P; hold -8.1 at SS (sign-off -29.4); 385 clock gate test enables held by scan_en, counted apart; fails on hold"
cse_eighth_pass,cse,mode ECO tables on run P's routed top,-130.6,-20814,-68.8,,,,3d84ec9,"nine sessions, one mode and corner each, 4.5 min; func FF hold -54.6 and func SS setup -130.6 as sign-off; hold shown is capture at SS (sign-off -41.9)"
cse_eighth_pass,cse,mode ECO edits and route,,,,0,0,,3d84ec9,"run Q; 4 hold buffers out; 6,062 buffers in 3,782 strings; 12 drivers sized, 6 scan enable nets split; 6,074 new or resized cells; global route 4 extra rounds; detailed route 30,539 to 0 violations; 900,106 um; stage 3,218 s"
cse_eighth_pass,cse,sign-off func,-128.9,-16290,-30.5,,,,3d84ec9,"run Q full sign-off of signoff/cse.toml, SIGNOFF FAIL (levels: the tile's GDS written again by its final stage), 24 passed; 481 setup endpoints at SS; hold met at SS, -4.7 at TT (3), 560 endpoints at FF; port register skew 59.4 ps at TT; clock slew 222.6 ps at TT; estimates (tile views, typical-only bank)"
cse_eighth_pass,cse,sign-off shift,-43.0,-326,-21.2,,,,3d84ec9,"run Q; 8 setup endpoints (stream 2's bucket_in, +6.5 on run P); hold met at SS, 207 endpoints at FF"
cse_eighth_pass,cse,sign-off capture,-128.9,-16290,-30.5,,66,,3d84ec9,"run Q; func paths; hold met at SS, 560 endpoints at FF; drc 66 M4.S.2 inside the banks' streamed LEF bodies, as run P"
cse_eighth_pass,cse_tile,sign-off rerun,91.7,0,5.3,,0,2894,3d84ec9,"the tile's final stage run again (final.tcl changed): database and views unchanged, new GDS; SIGNOFF PASS, 28 passed, record unchanged"
cse_eighth_pass,cse,flat timing func,-128.9,-16290,-30.5,,,,3d84ec9,"run Q, make flat-timing; hold -7.8 at SS (bank 6 into tile 6's read_data register); capture as func; fails"
cse_eighth_pass,cse,flat timing shift,-43.0,-326,-21.2,,,,3d84ec9,"run Q; hold -7.8 at SS; fails"
cse_ninth_pass,cse,mode ECO round 1 on run P's routed top,-130.6,-20814,-54.6,,0,,9ce0e2b,"run R; tables as run Q's; 50 hold buffers out of 50 chains, their hold moved to 52 endpoints; 6,125 buffers in 3,823 strings; 12 drivers sized, 6 nets split; 6,137 new or resized cells; 2,153 clock nets keep their wires; detailed route 32,746 to 0 violations, 897,999 um; hold shown is func at FF"
cse_ninth_pass,cse,mode ECO round 2,-100.2,,-5.2,,0,,9ce0e2b,"run R; round 2's tables on round 1's route: func setup -100.2 at SS (428), hold -5.2 at FF (21); shift setup +4.1; 3 hold buffers out of 2 chains; 407 buffers in 390 strings; 414 new or resized cells; detailed route 32,054 to 0, 898,468 um; stage 6,106 s for both rounds; 2,009 of 2,153 clock nets with run P's wires after both"
cse_ninth_pass,cse,sign-off func,-124.9,-14470,-12.7,,,,9ce0e2b,"run R full sign-off of signoff/cse.toml, SIGNOFF OPEN, 25 passed, open drc slack clocks electrical record; 498 setup endpoints at SS; hold +11.0 at SS, +9.4 at TT, 11 endpoints at FF; port register skew 60.7 ps at SS; clock slew 201.1 ps at TT; 4 slew pins at SS; estimates (tile views, typical-only bank)"
cse_ninth_pass,cse,sign-off shift,-0.2,0,-12.7,,,,9ce0e2b,"run R; 1 setup endpoint at SS (stream 2's bucket_in[5]); hold met at SS and TT, 4 endpoints at FF"
cse_ninth_pass,cse,sign-off capture,-124.9,-14470,-12.7,,66,,9ce0e2b,"run R; func paths; drc 66 M4.S.2 inside the banks' streamed LEF bodies, as runs P and Q"
cse_ninth_pass,cse,flat timing func,-124.9,-14470,-12.7,,,,fd3eddc,"run R, make flat-timing after the sign-off run (the first start read run Q's sign-off folder; now refused); hold -8.0 at SS (bank 6 into tile 6's read_data register); capture as func; fails"
cse_ninth_pass,cse,flat timing shift,-0.2,0,-12.7,,,,fd3eddc,"run R; hold -8.0 at SS; fails"
cse_ninth_pass,cse,trial: clock tree with -balance_levels,,,,,,,9ce0e2b,"tree builder on run P's 4_detail, no repair, 3 threads: same tree as without (1,575 tree buffers, 481 delay buffers, 691.7 to 991.3 ps at SS); not adopted"
cse_ninth_pass,cse,trial: steering region at placement,,,,,,,9ce0e2b,"220 x 35 um region at the middle of the north band for the steering and the crossbar's arbitration; through dbRegion alone not seen by global placement; through dbGroup honoured, but other cells kept out and the legaliser crashed (segmentation fault); not adopted"
cse_tenth_pass,cse,trial: seeded incremental placement,,,,,,,00f42df,"steering table, stream control and crossbar arbitration (1,530 instances) seeded from the ninth pass's fenced trial, global_placement -incremental, 5 threads: ingress queues pushed to both ends, stream 2 data at x 534 to 665 um; detail stage stopped (RSZ-3006, buffer before a do-not-touch port buffer); not adopted"
cse_tenth_pass,cse,trial: global route at density 0.35,-21.7,,,0,,,00f42df,"run P's placement without the scan stitch, detail stage, global route without a tree, ideal clocks, SS: 781,052 um; worst path the request and grant loop"
cse_tenth_pass,cse,trial: global route at density 0.5,-36.3,,,0,,,00f42df,"placement at 0.5 from run P's 3_pdn, 5 threads, no stitch, detail stage, global route without a tree: 737,319 um; detail stage 129 electrical buffers, 6 setup buffers, 98 resized"
cse_tenth_pass,cse,trial: global route at density 0.65,-51.6,,,0,,,00f42df,"placement at 0.65, as above: 692,824 um; detail stage 80 electrical buffers, no setup buffer, 66 resized; worst path flip owner to the ACK ingress count (request and grant loop, 27 cells)"
cse_tenth_pass,cse,trial: clock tree on run P's placement,,,,,,,00f42df,"tree builder and legalisation on run P's 4_detail, no repair: 187 register clock pins over 60 ps at TT (worst 159.9 ps), insertion 691.7 to 991.3 ps at SS (estimate); with sink clusters of 10 within 20 um: 199 over, 681.1 to 991.3 ps"
cse_tenth_pass,cse,trial: clock tree at density 0.5,,,,,,,00f42df,"116 over 60 ps at TT, 659.2 to 837.0 ps at SS; clock nets repaired again at 40 um: none over, 686.7 to 1,082.5 ps; at 70 um: none over (worst 52.9 ps), 626.2 to 882.3 ps (estimates)"
cse_tenth_pass,cse,trial: clock tree at density 0.65,,,,,,,00f42df,"66 over 60 ps at TT (worst 157.3 ps), 546.9 to 713.1 ps at SS; repaired again at 70 um: none over (worst 55.3 ps), 540.1 to 717.9 ps (estimates); adopted in f4a52ba"
cse_tenth_pass,cse,detailed placement flow mode,13.6,0,,,,,f4a52ba,"run S, make from synthesis at density 0.65; ideal clocks; 427 electrical buffers"
cse_tenth_pass,cse,clock tree flow mode report,-25.5,-1950,-11.9,,,,f4a52ba,"run S; registers 510.9 to 676.2 ps at SS (banks ahead by design); 4,102 hold buffers; 8 clock pins over 60 ps at TT on the estimate"
cse_tenth_pass,cse,global route,-99.5,-24967,-20.2,0,,,f4a52ba,"run S; 875,938 um; hold -74.6 at FF; estimate"
cse_tenth_pass,cse,detailed route and route ECO flow mode,-70.1,-19517,-2.8,,0,,f4a52ba,"run S; 787,287 um before the ECO (setup -200.9, hold -78.6 at FF), 796,452 um after; hold -46.8 at FF; extracted; stage 11,920 s; mode ECO, final and sign-off not run"
cse_tile_signoff,cse_tile,tile rebuilt on a new machine,119.1,0,4.1,0,0,2894,dda658c,"make cse_tile-views from synthesis, 6 threads, about 15 minutes; same 19,802 cells and area; route differs: 117,128 um against 117,227 um, setup +119.1 against +91.7 ps; first sign-off run failed only record; runs/signoff.csv updated"
cse_eleventh_pass,cse,lock-step RTL comparison,,,,,,,c283950,"make lockstep against dda658c: 12 of 12 tests, every output and every probe equal on every cycle after reset; lockstep-negative fails on probe 0 at cycle 3,559"
cse_eleventh_pass,cse,detailed placement flow mode,11.5,0,19.3,,,,d6ffd81,"run T, make from synthesis, 12 threads; ideal clocks; worst scan_en into merge queue clock gates"
cse_eleventh_pass,cse,clock tree flow mode report,-116.9,-4671,-7.3,,,,d6ffd81,"run T; 4,680 hold buffers; insertion delay 387.6 to 729.3 ps at SS (tiles and banks at the low end); worst from scan_en into clock gate test enables, which no sign-off mode times"
cse_eleventh_pass,cse,global route,-107.9,-6452,-29.2,0,,,d6ffd81,"run T; 890,454 um; flow mode, hold -75.0 at FF; estimate"
cse_eleventh_pass,cse,"global route func, sign-off constraints",-53.7,-3681,-24.1,0,,,d6ffd81,"run T, scratch session on 5_groute with mode_timing.tcl, SS; 226 endpoints; worst command bucket through owner look-up and start into lookup_held; estimate"
cse_eleventh_pass,cse,clock tree flow mode report,-37.3,-102.5,0.3,,,,c283950,"run U, make from synthesis, 12 threads; 4,184 hold buffers; insertion delay 376.7 to 709.7 ps at SS; hold -54.1 at FF"
cse_eleventh_pass,cse,global route,-68.6,-3100,0.2,0,,,c283950,"run U; 888,575 um; flow mode, hold -31.8 at FF; estimate"
cse_eleventh_pass,cse,"global route func, sign-off constraints",-54.9,-5843,0.2,0,,,c283950,"run U, scratch session as run T's; 229 endpoints; hold -39.8 at FF; worst arbiter pointer (phase 2 tree) into stream 2 look-up data (phase 1 tree), 928 ps of data, launched 84 ps after capture with 5% OCV on both trees; estimate"
cse_eleventh_pass,cse,detailed route and route ECO flow mode,-88.4,-28302.5,-2.3,,0,,c283950,"run U; detailed route 24 minutes at 12 threads, 798,707 um, no violation (setup -132.9, TNS -8,321, hold -35.4 at FF on extraction); ECO 160 slew buffers, 140 resized, setup repair to -10.1 on estimates, 163 hold buffers, 1,992 new or resized cells; new global route 901,635 um, detailed route 805,220 um, no violation; hold -23.9 at FF; stage 3,338 s against run S's 11,920 s"
cse_eleventh_pass,cse,"routed func, sign-off constraints",-50.1,-1996,-2.3,,0,,c283950,"run U's 5_route in a scratch session, SS, extraction, mode_timing.tcl; 138 endpoints; worst arbiter pointer into stream look-up data (27), bucket_in into the one-hot owner copy -33.2 (24), hq_first into look-up data -18.3 (70); estimate"
cse_eleventh_pass,cse,mode ECO round 1,-50.1,,-59.9,,0,,c283950,"run U; round 1 tables on the route stage's database: func setup -50.1 at SS (138), hold -23.9 at FF (967); capture hold -59.9 at SS, -57.1 at FF (1,074); shift setup -7.7 at SS (6), hold -23.9 at FF (700); 4,810 delay buffers in 3,651 strings; 15 drivers sized, 4 nets split; 4,825 new or resized cells; all 2,020 clock nets keep their wires; detailed route 810,877 um, no violation"
cse_eleventh_pass,cse,mode ECO round 2,-42.9,,-11.2,,0,,c283950,"run U; round 2 tables on round 1's route: func setup -42.9 at SS (144), hold -0.2 at FF (1); capture and shift hold -11.2 at FF (2 and 3); shift setup -8.2 at SS (8); 835 delay buffers in 834 strings, 2 hold buffers out; 848 new or resized cells; 51 output ports with a hold miss left to sign-off; detailed route 812,579 um, no violation; stage 3,197 s for both rounds"
cse_eleventh_pass,cse,sign-off func,-40.0,-1811,3.9,,,,c283950,"run U full sign-off of signoff/cse.toml, SIGNOFF FAIL, 24 passed, crossings failed, open drc slack clocks electrical record; 125 setup endpoints at SS; hold met at every corner; port register skew 79.7 ps at SS (2 of 1,597); clock slew 87.7 ps at TT (15 pins); 7 slew pins at SS; estimates (tile views, typical-only bank)"
cse_eleventh_pass,cse,sign-off shift,-3.6,-3.9,5.3,,,,c283950,run U; 2 setup endpoints at SS; hold met at every corner
cse_eleventh_pass,cse,sign-off capture,-40.0,-1811,3.9,,70,,c283950,run U; func paths; drc 70 M4.S.2 at the banks' streamed LEF bodies; crossings: scan_out[0] and [1] from configuration registers at the chains' ends
cse_eleventh_pass,cse,flat timing func,-40.0,-1811,-11.7,,,,c283950,"run U, make flat-timing after the sign-off run; hold -11.7 at SS (bank 6 into tile 6's read_data, TNS -775), -0.2 at FF (tile 4's act_data[1] into a merge queue); fails"
cse_eleventh_pass,cse,own checks,,,,,,,c283950,"run U: chains 1,312 to 1,343 pass; SLVT 4.3% pass; shift edges 25.2% pass; four-state final netlist pass; scan shift 32 chains pass; drop 1.18% (shift heavier, 113.3 mW, estimate) pass"
cse_twelfth_pass,cse,"tree, flow's own mode",-4.1,-4.1,2.4,,,,b6f54f6,"run V (RTL c283950), SS; 220 registers moved to a leaf nearer their tree's median (cts_skew.tcl); 4,226 hold buffers; insertion delay 376.6 to 709.7 ps at SS; run U: -37.3 (TNS -102.5)"
cse_twelfth_pass,cse,"global route, flow's own mode",-48.9,-4182.5,0.2,0,,,b6f54f6,"run V; SS; hold -39.1 at FF; 889,206 um"
cse_twelfth_pass,cse,"global route func, sign-off constraints",-63.0,-10004,,,,,b6f54f6,"run V's 5_groute in a scratch session, SS, mode_timing.tcl; 344 endpoints; crossbar pointers into stream look-up and head data (299 paths), hq_head_valid (28), merge queue counts (12), bucket_in into the one-hot owner copy -52.1 (8); run U: -54.9 over 229; estimate"
cse_twelfth_pass,cse,"routed, flow's own mode",-102.4,-15110,-9.6,,0,,b6f54f6,"run V route stage, 3,494 s; before its ECO -147.3 (TNS -6,205), hold -19.7 at SS and -30.3 at FF; 2,391 new or resized cells; hold -17.6 at FF after; 808,232 um, no violation"
cse_twelfth_pass,cse,mode ECO round 1,-56.8,,-78.9,,0,,b6f54f6,"run V; round 1 tables on the route stage's database: func setup -56.8 at SS (66), hold -17.6 at FF (700); capture hold -78.9 at SS (91), -47.9 at FF (809); shift setup -20.0 at SS (28), hold -22.1 at FF (338); 4,494 delay buffers in 3,689 strings; 15 drivers sized, 5 nets split; 4,510 new or resized cells; 810,401 um, no violation"
cse_twelfth_pass,cse,mode ECO round 2,-39.3,,0.5,,0,,b6f54f6,"run V; round 2 tables on round 1's route: func setup -39.3 at SS (58); hold met in every mode (+0.5 at FF in shift); shift setup -10.9 (10); 658 delay buffers in 658 strings; 663 new or resized cells; 34 output ports with a hold miss left to sign-off; 812,702 um, no violation; stage 3,225 s for both rounds"
cse_twelfth_pass,cse,sign-off func,-40.5,-744.5,3.4,,,,b6f54f6,"run V full sign-off of signoff/cse.toml by make signoff, SIGNOFF FAIL, 24 passed, crossings failed only on its stale pending row (removed), open drc slack clocks electrical record; 53 setup endpoints at SS (bucket_in into the one-hot owner copy 20, hq_head_valid into look-up data 19, mig_mask into look-up data 14); hold met at every corner; port register skew 69.1 ps at SS (1 of 1,599); clock slew 85.8 ps at TT (22 pins); 10 slew pins at SS, worst 359.7 ps; estimates (tile views, typical-only bank)"
cse_twelfth_pass,cse,sign-off shift,-15.1,-98.3,4.1,,,,b6f54f6,run V; 13 setup endpoints at SS; hold met at every corner
cse_twelfth_pass,cse,sign-off capture,-40.5,-744.5,2.1,,70,,b6f54f6,run V; func paths; hold +2.1 at FF; drc 70 M4.S.2 at the banks' streamed LEF bodies; no unlisted crossing
cse_twelfth_pass,cse,flat timing func,-40.5,-744.5,-10.4,,,,b6f54f6,"run V, make flat-timing in make signoff; hold -10.4 at SS (bank 6 into tile 6's read_data, TNS -626.7); FF met (hold +0.6); fails"
cse_twelfth_pass,cse,own checks,,,,,,,b6f54f6,"run V in make signoff: chains 1,312 to 1,343 pass; SLVT 4.3% pass; shift edges 25.2% pass; four-state final netlist pass; scan shift 32 chains pass; drop 1.18% (shift heavier, 113.2 mW, estimate) pass; tile sign-off PASS 28 in the same call"
cse_twelfth_pass,cse,sign-off again,-40.5,-744.5,2.1,,70,,5f83ced,"run V's 6_final, make signoff-top at 5f83ced without the crossings pending row: SIGNOFF OPEN, 25 passed (crossings 10 of 10), none failed, open drc slack clocks electrical record"
cse_thirteenth_pass,cse_tile,sign-off,119.1,0,4.1,,0,,31747d8,"tile rebuilt by make from an empty build folder on a new machine (six threads), signoff run signoff/cse_tile.toml at three jobs in a scratch folder: SIGNOFF PASS, 28 items; 117,130 um; same figures as the signed-off tile"
cse_thirteenth_pass,cse,"detail, flow's own mode",16.4,0,19.5,,,,31747d8,"run W (RTL a00fe9b, fanout limit 32 in the flow), SS, placement estimates; 1 net over the fanout limit at placement, 16 at detail; no net over 32 loads after detail"
cse_thirteenth_pass,cse,"tree, flow's own mode",-118.0,-6047.5,-9.0,,,,31747d8,"run W; SS; 11 endpoints, scan_en into the phase gates and bank 0's enable and APB clock paths, none timed so by sign-off (func +874.8, shift +11.7); 54 registers moved; 1,019 + 45 hold buffers; insertion 347.7 to 720.6 ps"
cse_thirteenth_pass,cse,"global route, flow's own mode",-447.0,-15355.7,-12.3,0,,,31747d8,"run W; SS; 27 extra iterations to clear overflow; 1,003,418 um (run V 889,206); hold -40.1 at FF"
cse_thirteenth_pass,cse,"global route func, sign-off constraints",-449.0,-57917,-385.5,,,,31747d8,"run W's 5_groute in a scratch session (global route again at three threads), SS; 1,469 endpoints, north band (look-up data 276, ingress entries 470, head data 227, merge entries 185); one 70 to 110 um net per worst path at 340 to 650 ps; run V: -63.0 over 344; estimate"
cse_thirteenth_pass,cse,detailed route (stopped),,,,,,,31747d8,"run W stopped in the router's seventh iteration (1,419 violations; 854,904 um after the first) since the global route read -449.0 ps in func; no routed database, sign-off or picture"
cse_thirteenth_pass,cse,"run A, tree, flow's own mode",-37.7,-205.2,-4.1,,,,a00fe9b,"run A: RTL a00fe9b, flow without the fanout limit (cse_SDC=constraints/cse.sdc), scratch work tree, twelve threads; SS; 98 registers moved; 4,508 + 81 hold buffers; insertion 346.6 to 703.9 ps"
cse_thirteenth_pass,cse,"run A, global route, flow's own mode",-394.9,-16115.5,-15.1,0,,,a00fe9b,"run A; SS; 27 extra iterations to clear overflow; 967,462 um (run V 889,206, run W 1,003,418); 81 north-band nets detour through the channel at x 172 to 185 um; hold -61.8 at FF"
cse_thirteenth_pass,cse,"run B, global placement",,,,,,,3c600fd,"run B: run V's RTL (cse_steer.v of c283950), flow without the fanout limit, placement only, scratch work tree, twelve threads; 40,224 synthesized cells; routability loop: overflow 1,625.3 first, 223.7 last (lowest 217.1), weighted congestion 1.047 last; runs W and A end at 285.3 and 299.1"
cse_fourteenth_pass,cse,"run X, tree, flow's own mode",-21.0,-26.2,-6.9,,,,11d87fe,"run X: RTL 11d87fe (predecoded head class), 36 um north band, twelve threads; SS; 132 registers moved; 134 + 93 hold buffers; insertion 361.3 to 688.6 ps"
cse_fourteenth_pass,cse,"run X, global route, flow's own mode",-345.6,-10333.7,-30.0,0,,,11d87fe,"run X; SS; 25 extra rounds to clear overflow; 934,957 um; 31 north-band nets detour below y = 95 um (x 160 to 270 um); worst path one 635.5 ps hop on such a net; not routed"
cse_fourteenth_pass,cse,"run B2, global route, sign-off func",-63.0,-10073.0,,0,,,e62cc86,"run B2: run V's RTL (cse_steer.v of c283950), flow without the fanout limit, scratch work tree, three threads, from synthesis; 4 extra rounds, 889,206 um, flow's mode -48.9 ps: run V's figures; 348 endpoints; estimate"
cse_fourteenth_pass,cse,"run Y, tree, flow's own mode",-0.3,-0.3,2.7,,,,039b025,"run Y: RTL 11d87fe, 42 um north band, outline 683.0 x 142.3 um, twelve threads; SS; 73 registers moved; 3,975 + 27 hold buffers; insertion 341.8 to 791.5 ps"
cse_fourteenth_pass,cse,"run Y, global route, sign-off func",-93.1,-11191.5,-26.4,0,,,039b025,"run Y's 5_groute in a scratch session, SS; 7 extra rounds, 876,357 um; 308 endpoints (head data 140, look-up data 117, one-hot owner 13); worst stream 0's hq_first into ingress count; flow's mode -157.5 ps (scan enable into the banks); shift -21.4 ps over 108; estimate"
cse_fifteenth_pass,cse_tile,sign-off,124.1,0,2.6,0,0,2984.3,bd58adf,"tile built by make from the sources of 7fad575 (configuration copy per operation, bank budgets from the top's clocking), six threads; signoff run --record at three jobs: SIGNOFF PASS, 27 items; 61.884 x 84.24 um, 59.6% utilization, 20,735 cells, 5,046 hold buffers in the tree stage; insertion 207.0 to 236.1 ps at SS; the run before it failed only record"
cse_fifteenth_pass,cse,"run Z, tree, flow's own mode",-24.1,-80.7,-15.2,,,,bd58adf,"run Z: RTL 73c1b65 with run V's steering RTL and floorplan (681.8 x 136.4 um, channel 3.6 um), tile of bd58adf, twelve threads; SS; 144 registers moved; 5,330 + 44 hold buffers; insertion 416.3 to 737.9 ps at SS (run V 376.6 to 709.7); hold -62.9 at FF on APB-domain paths"
cse_fifteenth_pass,cse,"run Z, global route, sign-off func",-49.9,-3959.4,-9.9,0,,,bd58adf,"run Z's 5_groute in a scratch session, SS, mode_timing.tcl, global-route parasitics; 4 extra rounds, 900,488 um; 218 endpoints, the worst from stream 1's hq_head_valid into its look-up data (run V: -63.0 over 344); flow's own mode -76.1 (scan_en into clock gate test enables)"
cse_fifteenth_pass,cse,"run Z, routed, flow's own mode",-43.2,-4449.3,7.5,,0,,8b34d0c,"run Z route stage, 6,441 s (run V 3,494 s): first detailed route 0 violations after 8 iterations (34,893 after the first); its timing ECO before: -87.0 at SS, hold -40.3 at FF; 157 hold buffers, 2,591 new or resized cells; every signal net routed again (0 violations, 816,382 um); after: hold -28.3 at FF"
cse_fifteenth_pass,cse,"run Z, mode ECO round 1 tables",-43.2,-4433.2,-54.9,,,,8b34d0c,"run Z's 5_route timed by eco_time.tcl in every sign-off mode and corner (one corner a session, flow's extraction): func setup -43.2 at SS (295 endpoints; run V's round 1 -56.8 over 66), hold -13.8 at TT (58) and -28.3 at FF (970); capture hold -37.3 at SS (72), -54.9 at FF (1,064); shift setup +8.4 at SS (run V -20.0), hold -20.0 at SS (12), -24.9 at FF (650)"
cse_fifteenth_pass,cse,mode ECO round 1,,,,,0,,c8d0b1b,"run Z; edits on round 1's tables: 50 hold buffers taken out of chains on setup misses, 4,794 delay buffers in 3,592 strings (3,438 hold endpoints repaired at their pin, 154 on their path), 15 slew drivers sized up, 4,809 new or resized cells; signal nets routed again in about 47 minutes, 0 violations, 0 antenna violations"
cse_fifteenth_pass,cse,mode ECO round 2 tables,-64.3,-5881.3,-8.0,,,,389de17,"run Z; round 1's route timed in every mode and corner: func and capture setup -64.3 at SS (380 endpoints; run V's round 2 tables -39.3 over 58); hold met at SS and TT in every mode, -8.0 at FF (13 endpoints in func and capture, 3 in shift); shift setup -11.3 at SS (1); 13 slew pins at SS"
cse_sixteenth_pass,cse,"mode ECO trial, scratch",21.1,0,-8.0,,,,c96ab6e,"edit 4 alone (FLOW_ECO_SWAP_ONLY) on a copy of run Z's round-1 database with the fifteenth pass's round-2 tables: 2,065 cells to SLVT, wires kept; func setup at SS -64.3 to +21.1, shift -11.3 to +96.2; hold unchanged in every mode and corner read (-8.0 at FF); eco_time-style sessions, one mode and corner each"
cse_sixteenth_pass,cse,mode ECO round 1,,,,,0,,c96ab6e,"run Z from 5_route, make cse-final; round 1 tables as in the fifteenth pass (func -43.2 at SS); 50 hold buffers out, 4,794 delay buffers in 3,592 strings, 15 slew drivers sized, 1,729 cells to SLVT (817 left on hold paths); 6,538 new or resized cells; 0 violations after 9 iterations, 818,421 um, 0 antenna"
cse_sixteenth_pass,cse,mode ECO round 2 tables,20.3,0,-4.3,,,,c96ab6e,"run Z; round 1's route timed in every mode and corner: setup met (+20.3 at SS func and capture, +100.3 shift), hold -4.3 at FF (3 endpoints); round 2: 651 delay buffers in 650 strings, 5 slew drivers sized, 3 nets split, 0 swaps; 0 violations after 7 iterations, 820,319 um"
cse_sixteenth_pass,cse,flavour pass tables,23.1,0,0.03,,,,c96ab6e,"run Z; round 2's route timed in every mode and corner: setup +23.1 at SS (shift +83.3), hold met at every corner (+0.03 at FF func, +2.6 capture, +5.9 shift); 7 slew pins at SS; 0 swaps; eco stage 8,221 s; final 1,167 s"
cse_sixteenth_pass,cse,sign-off func,23.1,0,2.6,,64,,c96ab6e,"run Z full sign-off of signoff/cse.toml by make signoff: SIGNOFF FAIL, 25 passed, slack failed only on its stale pending row (removed; --only slack then passed 54 of 54); open drc (64 M4.S.2, tool row, sign-off 1.6d), clocks (port skew 60.9 ps at SS, 3 of 1,599; clock slew 77.0 ps at TT, 37 pins), electrical (7 slew pins at SS, worst 364.5 ps), record; IR 1.50%; 128.5 mW; estimates (tile views, typical-only bank)"
cse_sixteenth_pass,cse_tile,sign-off,124.1,0,2.6,,0,,c96ab6e,"tile of the fifteenth pass, full sign-off in run Z's make signoff: SIGNOFF PASS, 28 items"
cse_sixteenth_pass,cse,flat timing,23.1,0,-5.8,,,,c96ab6e,"run Z, make flat-timing: SS met in every mode (hold +17.1), shift met at FF (+0.9); func and capture hold at FF -5.7 and -5.8 (TNS -300.9, -311.6), worst paths input ports into ingress entries, budgets from the flat registers' mean arrival"
cse_sixteenth_pass,cse,drop at 1.25 x heavier load,,,,,,,c96ab6e,"run Z, make ir-heavy after the sources mend: PASS, worst sum 1.193% (func VSS: top at the tiles 0.960% + tile 0.233%), top worst 1.843%; the first run in make signoff failed on the old sources file; estimate"
