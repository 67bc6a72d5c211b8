run,level,stage,wns_ns,wns_clk_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
osc_degree-place-1,osc_degree,detailed placement,-0.630,-0.161,-515.119,-0.592,,,1279000,uncommitted
osc_degree-place-2,osc_degree,detailed placement,0.091,0.091,0.000,-0.592,,,1281000,uncommitted
osc_degree-place-3,osc_degree,detailed placement,-0.087,0.168,-18.505,-0.480,,,1281459,uncommitted
osc_degree-place-4,osc_degree,detailed placement,0.008,0.295,0.000,-0.572,,,1277015,uncommitted
pointsman_osc-place-1,pointsman_osc,detailed placement,-13.595,-13.595,-22886.998,-0.719,,,1878000,uncommitted
pointsman_osc-place-2,pointsman_osc,detailed placement,-2.200,-1.387,-3223.872,-0.732,,,1870000,uncommitted
pointsman_osc-place-3,pointsman_osc,detailed placement,-1.624,-1.624,-1055.058,-0.737,,,1874000,uncommitted
pointsman_osc-place-4,pointsman_osc,detailed placement,-2.744,-2.744,-1587.224,-0.715,,,1875735,uncommitted
pointsman_osc-place-5,pointsman_osc,global placement (refused),,,,,,,,uncommitted
pointsman_osc-place-6,pointsman_osc,detailed placement,-2.526,-2.526,-1539.850,-0.708,,,1862507,uncommitted
pointsman_osc-place-7,pointsman_osc,detailed placement,-1.843,-1.635,-954.126,-0.705,,,1870551,uncommitted
osc_degree-place-5,osc_degree,detailed placement,0.024,0.249,0.000,-0.573,,,1284696,uncommitted
pointsman_osc-place-8,pointsman_osc,detailed placement,-5.667,-5.667,-4349.769,-0.714,,,,uncommitted
pointsman_osc-place-9,pointsman_osc,detailed placement,-2.587,-2.587,-1586.658,-0.728,,,,uncommitted
pointsman_osc-place-10,pointsman_osc,detailed placement,-2.599,-2.599,-5868.950,-0.728,,,1875812,uncommitted
pointsman_osc-place-11,pointsman_osc,detailed placement,-1.476,-1.463,-938.047,-0.722,,,,uncommitted
pointsman_osc-place-12,pointsman_osc,detailed placement,-1.497,-1.497,-1346.853,-0.713,,,1860027,uncommitted
osc_degree-place-6,osc_degree,detailed placement,0.266,0.298,0.000,-0.568,,,932668,uncommitted
pointsman_osc-place-13,pointsman_osc,detailed placement,-0.628,-0.628,-159.659,-0.710,,,1858311,uncommitted
osc_degree-route-1,osc_degree,detailed route,0.258,0.258,0.000,0.100,0,96,943904,uncommitted
osc_degree-route-2,osc_degree,final (extracted),-0.013,-0.013,-0.013,0.019,0,0,943761,uncommitted
osc_degree-route-3,osc_degree,final (extracted),0.108,0.108,0.000,0.056,0,0,943331,uncommitted
osc_degree-signoff-1,osc_degree,sign-off,-0.057,-0.057,-0.188,0.050,,0,943331,uncommitted
osc_degree-cts-1,osc_degree,clock tree,-2.576,-2.576,-241.027,0.099,,,957951,uncommitted
osc_degree-route-4,osc_degree,final (extracted),0.251,0.251,0.000,0.091,0,0,950997,uncommitted
osc_degree-signoff-2,osc_degree,sign-off (partial),-0.004,-0.004,-0.004,0.080,,0,950997,uncommitted
osc_degree-route-5,osc_degree,final (extracted),0.439,0.439,0.000,0.091,0,0,952189,uncommitted
osc_degree-signoff-3,osc_degree,sign-off (partial),0.340,0.340,0.000,0.078,,0,952189,uncommitted
pointsman_osc-place-14,pointsman_osc,detailed placement,-0.002,-0.002,-0.002,-36.866,,,,uncommitted
pointsman_osc-place-15,pointsman_osc,detailed placement,0.178,0.178,0.000,-38.042,,,,c15443d
pointsman_osc-groute-1,pointsman_osc,global route,-1.327,-1.327,-98.940,0.072,15937,,,87deeee
osc_degree-signoff-4,osc_degree,sign-off (whole),0.339,0.339,0.000,0.078,,0,803723,6a25260
pointsman_osc-route-1,pointsman_osc,final (routed),0.310,0.310,0.000,0.097,0,0,1646347,d1239d9
pointsman_osc-signoff-1,pointsman_osc,sign-off (trial: layout and timing groups),-0.005,-0.005,-0.005,,,,,d1239d9
osc_degree-route-6,osc_degree,final (routed),0.423,0.423,0.000,0.044,0,0,828364,9451988
pointsman_osc-route-2,pointsman_osc,final (routed),0.302,0.302,0.000,0.070,0,0,,f3a1973
osc_degree-signoff-5,osc_degree,sign-off (whole),0.249,0.249,0.000,0.037,,0,828364,9451988
pointsman_osc-signoff-2,pointsman_osc,sign-off (whole; stopped in drc),-0.079,-0.079,-0.088,,,,,f3a1973
osc_degree-route-7,osc_degree,final (routed),0.405,0.405,0.000,0.070,0,0,838931,6342dfd
pointsman_osc-route-3,pointsman_osc,final (routed),0.117,0.117,0.000,0.098,0,0,1724395,33adb77
osc_degree-signoff-6,osc_degree,sign-off (whole),0.384,0.384,0.000,0.012,,0,838931,8431fef
osc_degree-mutants-1,osc_degree,mutation check (coverage and mutants),,,,,,,,a5d864d
osc_degree-mutants-2,osc_degree,mutation check (coverage and mutants),,,,,,,,e0c8389
pointsman_osc-signoff-3,pointsman_osc,sign-off (whole),-0.120,-0.120,-0.120,0.052,,0,1724395,d86c55d
pointsman_osc-groute-2,pointsman_osc,global route (64%; setup after the tree),0.402,0.402,0.000,0.229,34224,,,eb66474
pointsman_osc-groute-3,pointsman_osc,global route (64%; setup after the tree),-0.050,-0.050,-0.283,0.297,36776,,,eb66474
pointsman_osc-groute-4,pointsman_osc,global route (64%; setup after the tree),0.356,0.356,0.000,0.154,46421,,,eb66474
pointsman_osc-groute-5,pointsman_osc,global route (64%; setup after the tree),0.382,0.382,0.000,0.181,15265,,,eb66474
pointsman_osc-groute-6,pointsman_osc,final (routed; 64%),-0.726,-0.726,-2.409,0.104,10601,0,1767249,eb66474
pointsman_osc-groute-7,pointsman_osc,final (routed; 64%),-0.235,-0.235,-7.449,0.060,16053,0,1754850,eb66474
pointsman_osc-route-4,pointsman_osc,final (routed; 64%; ECO 3 rounds),-0.443,-0.443,-11.344,0.055,15758,0,1764460,3b5fe3e
osc_degree-route-8,osc_degree,final (routed),0.200,0.200,0.000,0.033,2,0,838503,99b056f
pointsman_osc-route-5,pointsman_osc,final (routed; 64.5%),-0.205,-0.205,-4.295,0.079,22477,0,1778312,c21ec47
pointsman_osc-route-6,pointsman_osc,final (routed; 64.5%),0.003,0.003,0.000,0.069,18041,0,1773338,14c9e44
osc_degree-signoff-7,osc_degree,sign-off (whole),0.172,0.172,0.000,0.019,,0,838503,17f3fc5
osc_degree-signoff-8,osc_degree,sign-off (whole; recorded),0.172,0.172,0.000,0.019,,0,838503,17f3fc5
pointsman_osc-route-7,pointsman_osc,routed repair (dropped; 147 router violations),-1.865,-1.865,-32.110,0.086,,147,,14c9e44
pointsman_osc-signoff-4,pointsman_osc,sign-off (whole; recorded),-0.072,-0.072,-0.284,-0.072,,0,1773338,8a8f7e5
pointsman_osc-route-8,pointsman_osc,final (routed; ECO for slew and reset hold),0.027,0.027,0.000,0.074,,0,1768274,901aaeb
pointsman_osc-route-9,pointsman_osc,final (routed; host pins' region released),0.093,0.093,0.000,0.088,17892,0,1770462,433f1eb
osc_degree-signoff-9,osc_degree,sign-off (release; clean checkout),0.172,0.172,0.000,0.019,,0,838503,a199512
pointsman_osc-signoff-5,pointsman_osc,sign-off (release; clean checkout),0.122,0.122,0.000,0.050,,0,1770462,a199512
osc_degree-route-9,osc_degree,final (routed; Metal4 supply pairs every 36.48 um),0.330,0.330,0.000,0.057,4,0,853799,c7db707
pointsman_osc-route-10,pointsman_osc,final (routed; slews held to 0.50 ns),0.079,0.079,0.000,0.101,15795,0,1714075,b934b9b
osc_degree-signoff-10,osc_degree,sign-off (whole; one clock buffer drives 9 pins),0.343,0.343,0.000,0.053,,0,853799,7f25c72
osc_degree-route-10,osc_degree,final (routed; SRAM clock cells within the fanout limit),0.093,0.093,0.000,0.066,2,0,837386,0b36cc5
osc_degree-signoff-11,osc_degree,sign-off (whole; recorded),0.141,0.141,0.000,0.059,,0,837386,0b36cc5
pointsman_osc-route-11,pointsman_osc,final (routed; over osc_degree-route-10),0.055,0.055,0.000,0.092,17080,0,1737399,0b36cc5
pointsman_osc-signoff-6,pointsman_osc,sign-off (placement to IR; recorded),0.111,0.111,0.000,0.052,,,1737399,0b36cc5
osc_degree-signoff-12,osc_degree,sign-off (release; clean checkout),0.141,0.141,0.000,0.059,,0,837386,b8c89ac
pointsman_osc-signoff-7,pointsman_osc,sign-off (release; clean checkout),0.111,0.111,0.000,0.052,,0,1737399,b8c89ac
pointsman_osc-route-12,pointsman_osc,final (routed; host pins' group stopped at registers),0.097,0.097,0.000,0.077,131,0,1707942,75dcb49
osc_degree-route-11,osc_degree,final (routed; fitted wire estimates; slews held at placement and global route; global-route margin 0.35),0.325,0.325,0.000,0.091,6,0,863264,uncommitted
osc_degree-route-12,osc_degree,final (routed; as route-11 with global-route margin 0.15),0.318,0.318,0.000,0.100,6,0,856734,uncommitted
pointsman_osc-route-13,pointsman_osc,final (routed; as osc_degree-route-12; over the utilization band),0.062,0.062,0.000,0.101,565,0,1780685,uncommitted
pointsman_osc-groute-8,pointsman_osc,global route (slews at global route; setup margin 0 there; stopped),-0.025,-0.025,-0.025,0.100,222,,,uncommitted
osc_degree-route-13,osc_degree,final (routed; slews at global route; no setup repair there),0.134,0.134,0.000,0.091,0,0,848749,uncommitted
pointsman_osc-route-14,pointsman_osc,final (routed; as osc_degree-route-13; over the utilization band),0.011,0.011,0.000,0.094,591,0,1744212,uncommitted
osc_degree-route-14,osc_degree,final (routed; SRAM input registers fenced; not kept),0.354,0.354,0.000,0.100,1,0,847287,uncommitted
pointsman_osc-groute-9,pointsman_osc,global route (SRAM input registers fenced at the top; stopped in the routed repair),-1.971,-1.971,-184.273,0.076,2037,,,uncommitted
pointsman_osc-route-16,pointsman_osc,final (routed; over osc_degree-route-14; routed ECO failed),-6.765,-6.765,-1654.976,0.076,,0,1791584,uncommitted
osc_degree-route-15,osc_degree,final (routed; fitted wire estimates; slews at global route),0.101,0.101,0.000,0.089,2,0,842312,34d880e
pointsman_osc-route-15,pointsman_osc,final (routed; fitted wire estimates; slews at global route; no margin in the tree's repair),0.215,0.215,0.000,0.066,343,0,1726812,34d880e
pointsman_osc-groute-10,pointsman_osc,global route (full route after the repair; on the tree of route-15; 511 tracks handed on),-0.955,-0.955,-35.245,0.069,343,,,uncommitted
pointsman_osc-groute-11,pointsman_osc,global route (queue manager's tables in a region at 85%; region up high; 2544 tracks handed on; not kept),-1.366,-1.366,-213.019,0.011,1193,,,uncommitted
pointsman_osc-groute-12,pointsman_osc,global route (Metal2 adjustment 0.55; 245 tracks handed on),-0.939,-0.939,-27.346,0.013,167,,,uncommitted
pointsman_osc-groute-13,pointsman_osc,global route (routability aim 0.9 in global placement; 1215 tracks handed on; not kept),-2.877,-2.877,-202.692,0.036,489,,,uncommitted
pointsman_osc-groute-14,pointsman_osc,global route (Metal3 adjustment 0.2; on the tree of groute-12; 49 tracks handed on),-0.893,-0.893,-32.511,0.042,48,,,uncommitted
pointsman_osc-groute-15,pointsman_osc,global route (cells held to 60% at the foot of the east column; 1882 tracks handed on; not kept),-1.484,-1.484,-153.402,-0.253,103,,,uncommitted
pointsman_osc-groute-16,pointsman_osc,global route (Metal4 adjustment 0.1; on the tree of route-17; 30 tracks handed on),-0.936,-0.936,-45.355,0.091,26,,,uncommitted
pointsman_osc-groute-17,pointsman_osc,global route (no cells at the corner of the east column's foot; 45 tracks handed on; not kept),-0.416,-0.416,-15.373,0.050,28,,,uncommitted
pointsman_osc-route-17,pointsman_osc,final (routed; full route after the repair; Metal2 0.55 and Metal3 0.2; 49 tracks handed on),0.195,0.195,0.000,0.074,48,0,1726520,d541038
pointsman_osc-route-18,pointsman_osc,final (routed; as route-17 with Metal4 0.1; 30 tracks handed on),0.160,0.160,0.000,0.101,26,0,1726554,82f8c2a
osc_degree-route-16,osc_degree,final (routed; transmit changes for the line rate; release 1.1 outline at 62.8%; full global route after its repair; 1 track handed on),0.206,0.206,0.000,0.092,1,0,863852,a014378
pointsman_osc-route-19,pointsman_osc,final (routed; over osc_degree-route-16; release 1.1 die at 64.4%; 26 tracks handed on),0.213,0.213,0.000,0.100,26,0,1727037,a014378
osc_degree-signoff-13,osc_degree,sign-off (whole; recorded; clean checkout; failed rtl alone),0.291,0.291,0.000,0.067,,0,863852,361616d
osc_degree-signoff-14,osc_degree,sign-off (rtl only; transmit registers under [[retimed]]; passed),,,,,,,,6b6d1d6
pointsman_osc-signoff-8,pointsman_osc,sign-off (whole; recorded; clean checkout; failed levels alone),0.259,0.259,0.000,0.088,26,0,1727037,361616d
pointsman_osc-signoff-9,pointsman_osc,sign-off (rtl only; passed),,,,,,,,361616d
osc_degree-signoff-15,osc_degree,sign-off (release; clean checkout; passed; overflow as the earlier count read it),0.291,0.291,0.000,0.067,1,0,863852,d17c8d8
pointsman_osc-signoff-10,pointsman_osc,sign-off (release; clean checkout; passed; overflow as the earlier count read it),0.259,0.259,0.000,0.088,26,0,1727037,d17c8d8
osc_degree-signoff-16,osc_degree,sign-off (release 1.2; clean checkout; passed),0.291,0.291,0.000,0.067,2,0,863852,4dde3ee
pointsman_osc-signoff-11,pointsman_osc,sign-off (release 1.2; clean checkout; passed),0.259,0.259,0.000,0.088,39,0,1727037,4dde3ee
pointsman_osc-groute-18,pointsman_osc,global route (Metal2 pin room over the rows alone; on the release 1.2 tree; 12 tracks handed on),-0.881,-0.881,,,12,,,b7ef5ed
osc_degree-groute-1,osc_degree,global route (Metal2 pin room over the rows alone; on the release 1.2 tree),-0.403,-0.403,,,0,,,b7ef5ed
osc_degree-route-17,osc_degree,final (routed; full rebuild with Metal2 pin room over the rows alone; release 1.1 outline),0.151,0.151,0.000,0.091,0,0,867256,8ba1ce1
pointsman_osc-route-20,pointsman_osc,final (routed; full rebuild with Metal2 pin room over the rows alone; over osc_degree-route-17; 20 tracks handed on),0.274,0.274,0.000,0.102,20,0,1739365,8ba1ce1
osc_degree-route-18,osc_degree,final (routed; release 2.0 RTL of patch release-2.0-rtl-1; derived outline 935.04 x 1632.96 um at 61.9%),0.150,0.150,0.000,0.095,0,0,896455,release-2.0-rtl-1 patch
pointsman_osc-groute-20,pointsman_osc,global route (release 2.0 RTL with two lookup lanes; trial die at 55.8%; stopped unfinished with 14051 tracks over),,,,,14051,,,release-2.0-rtl-1 patch
pointsman_osc-groute-19,pointsman_osc,global route (queue manager with one look-up a pop; derived outline; 674 tracks handed on),-0.811,-0.811,-70.949,0.054,445,,,release-2.0-rtl-1 patch
osc_degree-route-19,osc_degree,final (routed; release 1.3 RTL; release 1.1 outline at 63.1%; 3 tracks handed on),0.242,0.242,0.000,0.091,3,0,861018,de52a07
pointsman_osc-route-21,pointsman_osc,final (routed; release 1.3 RTL over osc_degree-route-19; placed at -0.914 ns; 54 tracks handed on),0.091,0.091,0.000,0.104,54,0,,de52a07
osc_degree-signoff-17,osc_degree,sign-off (failed: mutants; the workload failed on the RTL as Yosys reads it),0.217,0.217,0.000,0.086,3,0,861018,edcf5c9
osc_degree-route-20,osc_degree,final (routed; release 1.3 RTL with the constant grant pointer; release 1.1 outline at 63.1%; 1 track handed on),0.158,0.158,0.000,0.090,1,0,857204,94b52ee
pointsman_osc-route-22,pointsman_osc,final (routed; over osc_degree-route-20; ECO with chain removal and area price 30; 6 rounds; 53 tracks handed on; routed at 74.02%),-0.032,-0.032,-0.054,0.109,53,0,,96a7be8
osc_degree-signoff-18,osc_degree,sign-off (release 1.3 layout; passed),0.187,0.187,0.000,0.085,1,0,857204,94b52ee
pointsman_osc-signoff-12,pointsman_osc,sign-off (stopped after gatesim; failed lvs: GDS written before the last ECO round; 25 checks passed),,,,,53,,,96a7be8
pointsman_osc-signoff-13,pointsman_osc,sign-off (release 1.3 layout; passed; check-em fails at 1.25 times peak),0.036,0.036,0.000,0.104,53,0,1746204,96a7be8
pointsman_osc-route-23,pointsman_osc,final (routed; over osc_degree-route-20; TopMetal2 straps 26 um; ECO 1 round; 72 tracks handed on; routed at 73.84%),0.033,0.033,0.000,0.106,72,0,,a649f12
osc_degree-signoff-19,osc_degree,sign-off (layout of osc_degree-route-20; RTL with the 32-cell transmit pool from 2 payload channels on; passed),0.187,0.187,0.000,0.085,1,0,857204,e15a064
pointsman_osc-signoff-14,pointsman_osc,sign-off (layout of pointsman_osc-route-23; passed; check-em passes at 1.25 times peak),0.006,0.006,0.000,0.100,72,0,1741144,e15a064
osc_degree-route-21,osc_degree,final (routed; release 1.3 RTL with the receive count repairs; synthesis at max effort; 62.4% at the floorplan; 1 track handed on),0.289,0.289,0.000,0.093,1,0,860564,f13dd51
pointsman_osc-route-24,pointsman_osc,final (routed; over osc_degree-route-21; synthesis at max effort; 64.9% at the floorplan; ECO 1 round; 29 tracks handed on; routed at 73.32%),0.165,0.165,0.000,0.104,29,0,1726325,f13dd51
osc_degree-utilization-1-high,osc_degree,final (trial; release 1.3 RTL before the receive count repairs; synthesis at high effort; 62.79% at the floorplan),0.122,0.122,0.000,0.091,0,0,862540,95fe7b6
pointsman_osc-utilization-1-high,pointsman_osc,final (trial; high effort; 64.99% at the floorplan; ECO 2 rounds; routed at 74.05%),0.051,0.051,0.000,0.099,75,0,1747276,95fe7b6
osc_degree-utilization-1-max,osc_degree,final (trial; max effort; 62.39% at the floorplan),0.177,0.177,0.000,0.096,1,0,855408,95fe7b6
pointsman_osc-utilization-1-max,pointsman_osc,final (trial; max effort; 64.93% at the floorplan; ECO 1 round; routed at 73.97%),0.076,0.076,0.000,0.100,39,0,1744905,95fe7b6
osc_degree-utilization-1-area,osc_degree,final (trial; high effort with the goal area; 62.7% at the floorplan),0.128,0.128,0.000,0.093,0,0,851474,95fe7b6
pointsman_osc-utilization-1-area,pointsman_osc,final (trial; high effort with the goal area; 65.0% at the floorplan; 6 ECO rounds),-1.023,-1.023,-45.741,0.102,52,0,1750145,95fe7b6
osc_degree-signoff-20,osc_degree,sign-off (layout of osc_degree-route-21; failed mutants: 83.3% of all against 85%; 28 passed),0.362,0.362,0.000,0.061,1,0,860564,b02f7a7
pointsman_osc-signoff-15,pointsman_osc,sign-off (layout of pointsman_osc-route-24; 29 passed; failed levels on the partition's failed run osc_degree-signoff-20; levels passes on osc_degree-signoff-21),0.152,0.152,0.000,0.082,29,0,1726325,b02f7a7
osc_degree-signoff-21,osc_degree,sign-off (layout of osc_degree-route-21; testbench with short-frame cuts in the hdlc run; passed),0.362,0.362,0.000,0.061,1,0,860564,00147ee
osc_degree-route-22,osc_degree,final (routed; TX_FRAMES counted when the closing flag has left; 62.8% at the floorplan; 4 tracks handed on),0.242,0.242,0.000,0.095,4,0,854775,6705dfd
pointsman_osc-route-25,pointsman_osc,final (routed; over osc_degree-route-22; 6 ECO rounds; the core reset's recovery through 45 chained buffers missed),-0.157,,-1.451,0.095,48,0,1736648,uncommitted
pointsman_osc-groute-20,pointsman_osc,global route (trial; reset trees by location; the tie-high net was taken for a reset net and got 1651 buffers),-4.519,,-268.969,0.325,42,,,uncommitted
pointsman_osc-groute-21,pointsman_osc,global route (trial; reset trees by location; a sg13g2_buf_2 left on a 1470 um clock trunk net by the tree's setup repair),-0.774,,-57.123,0.013,53,,,uncommitted
pointsman_osc-route-26,pointsman_osc,final (routed; over osc_degree-route-22; reset trees by location; long clock trunk nets kept strong; ECO 1 round; 46 tracks handed on),0.054,0.054,0.000,0.069,46,0,1737756,6705dfd
osc_degree-signoff-22,osc_degree,sign-off (layout of osc_degree-route-22; TX_FRAMES counted when the closing flag has left; passed; 28 passed),0.307,0.307,0.000,0.085,4,0,854775,63f9b45
pointsman_osc-signoff-16,pointsman_osc,sign-off (layout of pointsman_osc-route-26; run whole; passed; 29 passed),0.086,0.086,0.000,0.041,46,0,1737756,63f9b45
osc_degree-signoff-23,osc_degree,sign-off (layout of osc_degree-route-22 rebuilt in a clean clone; lock included; passed; 29 passed),0.307,0.307,0.000,0.085,4,0,854775,92d5600
pointsman_osc-signoff-17,pointsman_osc,sign-off (layout of pointsman_osc-route-26 rebuilt in a clean clone; run whole; lock and levels included; passed; 30 passed),0.086,0.086,0.000,0.041,46,0,1737756,92d5600
