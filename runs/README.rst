Runs
====

Each row is one run of a level's flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with the
specification's uncertainty and derates; hold is at the fast corner once clock trees exist, and with
ideal clocks before. Area is the standard-cell area without macros, taps and fill. A record in this
folder describes each run that decided something.

=====  ==================  ================  ========  ========  ========  =========  =====  ===========  ==========================
Run    Level               Stage reached     WNS (ps)  TNS (ps)  Hold      Overflow   DRC    Area (um2)   Record
=====  ==================  ================  ========  ========  ========  =========  =====  ===========  ==========================
1      ratematch_lane      synthesis         (+7)      n/a       n/a       n/a        n/a    7,767        01-first-synthesis.rst
2      ratematch_lane      synthesis, 4 row  (+3)      n/a       n/a       n/a        n/a    7,494        01-first-synthesis.rst
3      ratematch_output    synthesis         (+9)      n/a       n/a       n/a        n/a    1,614        01-first-synthesis.rst
4      ratematch_top       synthesis         (+5)      n/a       n/a       n/a        n/a    1,934        01-first-synthesis.rst
5      ratematch_lane      detailed place    +41.9     0         +21.6     0          n/a    n/a          02-placement-trial.rst
6      ratematch_top       global route      -560.7    -29,779   +30.3     458        n/a    n/a          02-placement-trial.rst
7      ratematch_top       detailed place    +40.8     0         +24.5     0          n/a    n/a          02-placement-trial.rst
8      ratematch_lane      detailed place    +56.7     0         +21.4     0          n/a    7,015        02-placement-trial.rst
9      ratematch_output    detailed place    +90.3     0         +21.3     0          n/a    n/a          02-placement-trial.rst
10     ratematch_top       detailed place    +71.1     0         +21.5     0          n/a    2,953        02-placement-trial.rst
11     ratematch_lane      GDS, sign-off     +37.4     0         +13.4     0          0      7,130        03-routed-signoff.rst
12     ratematch_output    GDS, sign-off     +118.0    0         +12.4     0          0      2,087        03-routed-signoff.rst
13     ratematch_top       GDS               +3.5      0         +12.2     0          1      n/a          03-routed-signoff.rst
14     ratematch_lane      GDS, sign-off     +66.8     0         +11.5     0          0      7,130        03-routed-signoff.rst
15     ratematch_top       GDS, restitched   +7.3      0         +15.3     0          0      3,213        03-routed-signoff.rst
16     ratematch_top       GDS, sign-off     +38.5     0         +14.2     0          0      n/a          03-routed-signoff.rst
17     ratematch_top       GDS, restitched   +8.4      0         +13.8     0          0      3,162        05-top-hold-buffers.rst
18     ratematch_lane      B ECO, sign-off   +52.2     0         +8.6      0          0      7,058        08-b-stepping-eco.rst
19     ratematch_output    B ECO, sign-off   +118.0    0         +7.4      0          0      2,087        08-b-stepping-eco.rst
20     ratematch_top       B ECO             +5.1      0         +8.8      0          0      3,162        08-b-stepping-eco.rst
21     ratematch_lane      release, A        +52.0     0         +13.6     0          0      7,057        09-release-signoff.rst
22     ratematch_output    release, A        +118.0    0         +12.4     0          0      2,087        09-release-signoff.rst
23     ratematch_top       release, A        +8.4      0         +13.8     0          0      3,162        09-release-signoff.rst
24     ratematch_lane      release, B        +52.2     0         +8.6      0          0      7,058        09-release-signoff.rst
25     ratematch_output    release, B        +118.0    0         +7.4      0          0      2,087        09-release-signoff.rst
26     ratematch_top       release, B        +5.1      0         +8.8      0          0      3,162        09-release-signoff.rst
27     ratematch_lane      GDS, f2f9a03      +40.0     0         +8.7      0          0      n/a          11-release-1-1-signoff.rst
28     ratematch_top       GDS, f2f9a03      +2.8      0         +15.8     0          0      n/a          11-release-1-1-signoff.rst
29     ratematch_lane      GDS, 87712ef      +42.6     0         +12.3     0          0      n/a          11-release-1-1-signoff.rst
30     ratematch_top       GDS, 87712ef      +23.0     0         +15.4     0          0      n/a          11-release-1-1-signoff.rst
31     ratematch_lane      GDS, 0f7ceaf      +40.6     0         +10.4     0          0      n/a          11-release-1-1-signoff.rst
32     ratematch_top       GDS, 0f7ceaf      +10.8     0         +15.3     0          0      n/a          11-release-1-1-signoff.rst
33     ratematch_top       GDS, port buf.    +23.1     0         +15.7     0          0      n/a          11-release-1-1-signoff.rst
34     ratematch_lane      GDS, feab63d      +39.0     0         +12.5     0          0        n/a        11-release-1-1-signoff.rst
35     ratematch_top       GDS, feab63d      +29.0     0         +14.0     0          0      n/a          11-release-1-1-signoff.rst
36     ratematch_top       GDS, reg. pad     +0.8      0         +30.5     0          0      n/a          11-release-1-1-signoff.rst
37     ratematch_top       GDS, 67 pads      +18.2     0         +14.9     0          0      n/a          11-release-1-1-signoff.rst
38     ratematch_top       GDS, port slew    +34.0     0         +16.1     0          0      n/a          11-release-1-1-signoff.rst
39     ratematch_top       GDS, input pad    +26.1     0         +15.4     0          0        n/a        11-release-1-1-signoff.rst
40     ratematch_lane      release 1.1, A    +39.0     0         +12.5     0          0        n/a        11-release-1-1-signoff.rst
41     ratematch_output    release 1.1, A    +118.0    0         +12.4     0          0        n/a        11-release-1-1-signoff.rst
42     ratematch_top       release 1.1, A    +26.1     0         +15.4     0          0        n/a        11-release-1-1-signoff.rst
43     ratematch_lane      release 1.1, B    +39.0     0         +7.5      0          0      n/a          11-release-1-1-signoff.rst
44     ratematch_output    release 1.1, B    +118.0    0         +7.4      0          0        n/a        11-release-1-1-signoff.rst
45     ratematch_top       release 1.1, B    +27.0     0         +10.4     0          0      n/a          11-release-1-1-signoff.rst
46     ratematch_lane      GDS, new outline  +22.2     0         +12.3     0          0      7,898        14-new-outline-closure.rst
47     ratematch_top       GDS, new outline  +2.8      0         +15.3     0          8      3,335        14-new-outline-closure.rst
48     ratematch_lane      GDS, margin 20    +44.3     0         +11.7     0          0      7,918        14-new-outline-closure.rst
49     ratematch_top       GDS, grid, taps   +21.0     0         +15.2     0          0      3,320        14-new-outline-closure.rst
50     ratematch_lane      GDS, 3ea6ef0      +44.7     0         +13.1     0          0      8,743        14-new-outline-closure.rst
51     ratematch_top       GDS, 3ea6ef0      +33.9     0         +15.3     0          0      3,348        14-new-outline-closure.rst
52     ratematch_lane      GDS, sign-off     +44.7     0         +13.1     0          0      8,658        16-release-1-2-signoff.rst
53     ratematch_output    GDS, sign-off     +118.0    0         +12.4     0          0      2,087        16-release-1-2-signoff.rst
54     ratematch_top       GDS, sign-off     +33.9     0         +15.3     0          0      3,203        16-release-1-2-signoff.rst
55     ratematch_lane      B ECO, sign-off   +44.7     0         +6.8      0          0      8,659        16-release-1-2-signoff.rst
56     ratematch_output    B ECO, sign-off   +118.1    0         +8.0      0          0      2,087        16-release-1-2-signoff.rst
57     ratematch_top       B ECO, sign-off   +35.9     0         +10.3     0          0      3,203        16-release-1-2-signoff.rst
58     ratematch_lane      GDS, sign-off     +44.7     0         +13.1     0          0      8,658        17-release-1-3-signoff.rst
59     ratematch_output    GDS, sign-off     +118.0    0         +12.4     0          0      2,087        17-release-1-3-signoff.rst
60     ratematch_top       GDS, sign-off     +33.9     0         +15.3     0          0      3,203        17-release-1-3-signoff.rst
61     ratematch_lane      B ECO, sign-off   +44.7     0         +6.8      0          0      8,659        17-release-1-3-signoff.rst
62     ratematch_output    B ECO, sign-off   +118.1    0         +8.0      0          0      2,087        17-release-1-3-signoff.rst
63     ratematch_top       B ECO, sign-off   +35.9     0         +10.3     0          0      3,203        17-release-1-3-signoff.rst
64     ratematch_lane      GDS, 9caad02      +21.5     0         +14.5     0          0      8,956        18-release-1-4-outlines.rst
65     ratematch_output    GDS, 9caad02      +63.7     0         +14.0     0          0      2,149        18-release-1-4-outlines.rst
66     ratematch_top       global route      -167.8    -20,312   +15.4     484        n/a    3,756        18-release-1-4-outlines.rst
67     ratematch_top       detail place      n/a       n/a       n/a       n/a        n/a    n/a          18-release-1-4-outlines.rst
68     ratematch_top       global route      -242.9    -21,508   +15.1     1,428      n/a    3,342        18-release-1-4-outlines.rst
69     ratematch_output    GDS, margin 60    +102.5    0         +14.0     0          0      2,156        18-release-1-4-outlines.rst
70     ratematch_top       GDS, cb4cf7a      +14.6     0         +13.9     1,361      0      3,375        18-release-1-4-outlines.rst
71     ratematch_lane      GDS, margin 40    +32.2     0         +9.2      0          0      9,054        18-release-1-4-outlines.rst
72     ratematch_top       GDS, 489d633      +14.0     0         +13.8     1,370      0      3,364        18-release-1-4-outlines.rst
73     ratematch_lane      GDS, sign-off     +37.3     0         +5.3      0          0      8,966        19-release-1-4-signoff.rst
74     ratematch_output    GDS, sign-off     +111.0    0         +13.3     0          0      2,122        19-release-1-4-signoff.rst
75     ratematch_top       GDS, sign-off     +16.5     0         +13.3     0          0      3,270        19-release-1-4-signoff.rst
76     ratematch_lane      B ECO, sign-off   +37.4     0         +7.3      0          0      8,966        19-release-1-4-signoff.rst
77     ratematch_output    B ECO, sign-off   +111.1    0         +8.3      0          0      2,123        19-release-1-4-signoff.rst
78     ratematch_top       B ECO, sign-off   +17.9     0         +8.6      0          0      3,270        19-release-1-4-signoff.rst
79     ratematch_lane      GDS, 084c254      +47.0     0         +11.9     1,146      0      9,031        20-release-1-5-spares.rst
80     ratematch_lane      GDS, d4c37eb      +54.5     0         +12.6     899        0      9,122        20-release-1-5-spares.rst
81     ratematch_output    GDS, d4c37eb      +97.6     0         +11.1     0          0      2,119        20-release-1-5-spares.rst
82     ratematch_top       GDS, d4c37eb      +12.9     0         +15.0     1,162      0      3,281        20-release-1-5-spares.rst
83     ratematch_lane      B ECO, d4c37eb    +53.1     0         +6.8      0          0      9,127        20-release-1-5-spares.rst
84     ratematch_output    B ECO, d4c37eb    +97.9     0         +6.1      0          0      2,120        20-release-1-5-spares.rst
85     ratematch_top       B ECO, d4c37eb    +11.6     0         +10.0     0          0      3,282        20-release-1-5-spares.rst
86     ratematch_output    GDS, 790849e      +123.3    0         +11.2     0          0      2,119        20-release-1-5-spares.rst
87     ratematch_top       GDS, 790849e      +29.7     0         +14.0     1,856      0      3,302        20-release-1-5-spares.rst
88     ratematch_output    B ECO, 790849e    +123.4    0         +6.2      0          0      2,120        20-release-1-5-spares.rst
89     ratematch_top       B ECO, 790849e    +30.0     0         +9.0      0          0      3,302        20-release-1-5-spares.rst
90     ratematch_top       C change, 1st     n/a       n/a       n/a       n/a        n/a    n/a          21-c-stepping-eco.rst
91     ratematch_lane      B ECO, top group  -75.7     -126.4    +9.0      0          0      9,186        22-release-1-5-signoff.rst
92     ratematch_lane      B ECO, no pad     -412.5    n/a       +6.9      0          0      n/a          22-release-1-5-signoff.rst
93     ratematch_top       C change, route   n/a       n/a       n/a       0          1      n/a          21-c-stepping-eco.rst
94     ratematch_top       C change, M1      n/a       n/a       n/a       0          0      n/a          21-c-stepping-eco.rst
95     ratematch_top       C change, pairs   +8.2      0         +9.3      0          0      n/a          21-c-stepping-eco.rst
96     ratematch_lane      release 1.5, A    +54.5     0         +12.6     899        0      9,122        22-release-1-5-signoff.rst
97     ratematch_output    release 1.5, A    +123.3    0         +11.2     0          0      2,119        22-release-1-5-signoff.rst
98     ratematch_top       release 1.5, A    +16.1     0         +14.7     753        0      3,323        22-release-1-5-signoff.rst
99     ratematch_lane      release 1.5, B    +53.1     0         +6.8      0          0      9,127        22-release-1-5-signoff.rst
100    ratematch_output    release 1.5, B    +123.4    0         +6.2      0          0      2,120        22-release-1-5-signoff.rst
101    ratematch_top       release 1.5, B    +16.6     0         +9.7      0          0      3,323        22-release-1-5-signoff.rst
102    ratematch_top       release 1.5, C    +18.0     0         +9.7      0          0      3,323        22-release-1-5-signoff.rst
103    ratematch_lane      gated, 50 um      +50.3     0         +12.3     887        0      9,108        23-power-recovery.rst
104    ratematch_top       gated lane        +3.2      0         +14.9     1,067      0      3,377        23-power-recovery.rst
105    ratematch_top       gates moved       +15.9     0         +14.2     491        0      3,394        23-power-recovery.rst
106    ratematch_lane      gated, no bound   +45.8     0         +12.6     1,276      0      8,991        23-power-recovery.rst
107    ratematch_top       lane no bound     +15.9     0         +15.7     1,003      0      3,442        23-power-recovery.rst
108    ratematch_lane      release 1.6, A    +45.8     0         +12.6     1,276      0      8,903        24-release-1-6-signoff.rst
109    ratematch_output    release 1.6, A    +123.3    0         +11.2     0          0      2,119        24-release-1-6-signoff.rst
110    ratematch_top       release 1.6, A    +23.0     0         +15.3     1,003      0      3,348        24-release-1-6-signoff.rst
111    ratematch_lane      release 1.6, B    +45.9     0         +7.6      0          0      8,904        24-release-1-6-signoff.rst
112    ratematch_output    release 1.6, B    +123.4    0         +6.2      0          0      2,120        24-release-1-6-signoff.rst
113    ratematch_top       release 1.6, B    +23.3     0         +10.3     0          0      3,348        24-release-1-6-signoff.rst
114    ratematch_top       release 1.6, C    +23.2     0         +10.4     0          0      3,348        24-release-1-6-signoff.rst
115    ratematch_lane      909 ps, measured  -4.6      -4.6      +13.7     758        0      9,154        25-fast-grade-measurement.rst
116    ratematch_output    909 ps, measured  +71.6     0         +14.0     0          0      2,165        25-fast-grade-measurement.rst
117    ratematch_top       909 ps, measured  +20.3     -38.7     +14.8     1,511      0      3,403        25-fast-grade-measurement.rst
118    ratematch_lane      909, LVT gates    +6.4      0         +13.6     1,450      0      9,316        26-fast-grade-closure.rst
119    ratematch_top       909, attempt 1    +13.2     0         -2.9      301        0      3,565        26-fast-grade-closure.rst
120    ratematch_top       909, attempt 2    (-15.2)   n/a       (+14.0)   n/a        0      n/a          26-fast-grade-closure.rst
121    ratematch_top       909, attempt 3    +21.6     0         +0.1      1,411      0      n/a          26-fast-grade-closure.rst
122    ratematch_top       909, attempt 4    -3.8      -68.2     +14.4     885        0      n/a          26-fast-grade-closure.rst
123    ratematch_top       909, attempt 5    +10.3     0         +14.6     1,328      0      3,476        26-fast-grade-closure.rst
124    ratematch_lane      release 1.7, A    +97.4     0         +13.6     1,450      0      9,228        27-release-1-7-signoff.rst
125    ratematch_output    release 1.7, A    +140.8    0         +6.9      0          0      2,128        27-release-1-7-signoff.rst
126    ratematch_top       release 1.7, A    +101.3    0         +14.6     1,328      0      3,383        27-release-1-7-signoff.rst
127    ratematch_lane      release 1.7, B    +98.7     0         +8.6      0          0      9,229        27-release-1-7-signoff.rst
128    ratematch_output    release 1.7, B    +134.1    0         +5.4      0          0      2,129        27-release-1-7-signoff.rst
129    ratematch_top       release 1.7, B    +100.2    0         +9.6      0          0      3,383        27-release-1-7-signoff.rst
130    ratematch_top       release 1.7, C    +100.7    0         +9.6      0          0      3,383        27-release-1-7-signoff.rst
131    ratematch_lane      1.7, B, 1.1 GHz   +7.7      0         +8.6      0          0      9,229        27-release-1-7-signoff.rst
132    ratematch_output    1.7, B, 1.1 GHz   +43.1     0         +5.4      0          0      2,129        27-release-1-7-signoff.rst
133    ratematch_top       1.7, C, 1.1 GHz   +9.7      0         +9.6      0          0      3,383        27-release-1-7-signoff.rst
134    ratematch_lane      1.7 rebuild, A    +0.8      0         +13.5     1,450      0      9,228        28-hold-buffer-share.rst
135    ratematch_output    1.7 rebuild, A    +48.0     0         +9.4      0          0      2,128        28-hold-buffer-share.rst
136    ratematch_top       1.7 rebuild, A    +4.0      0         +14.9     1,328      0      3,383        28-hold-buffer-share.rst
137    ratematch_lane      1.7 rebuild, B    +7.4      0         +8.6      0          0      9,229        28-hold-buffer-share.rst
138    ratematch_output    1.7 rebuild, B    +13.3     0         +7.5      0          0      2,129        28-hold-buffer-share.rst
139    ratematch_top       1.7 rebuild, B    +7.8      0         +9.6      0          0      3,383        28-hold-buffer-share.rst
140    ratematch_top       1.7 rebuild, C    +7.8      0         +9.6      0          0      3,383        28-hold-buffer-share.rst
141    ratematch_top       ingest mend, A    +12.0     0         +14.7     n/a        0      3,577        29-ingest-and-column-mends.rst
142    ratematch_lane      column mend, A    +5.7      0         +12.4     283        0      9,013        29-ingest-and-column-mends.rst
143    ratematch_lane      release 1.8, A    +102.1    0         +12.1     283        0      9,013        30-release-1-8-signoff.rst
144    ratematch_output    release 1.8, A    +140.8    0         +6.9      0          0      2,128        30-release-1-8-signoff.rst
145    ratematch_top       release 1.8, A    +105.8    0         +15.2     598        0      3,336        30-release-1-8-signoff.rst
146    ratematch_lane      release 1.8, B    +102.1    0         +7.1      0          0      9,013        30-release-1-8-signoff.rst
147    ratematch_output    release 1.8, B    +134.1    0         +5.4      0          0      2,129        30-release-1-8-signoff.rst
148    ratematch_top       release 1.8, B    +102.6    0         +10.2     0          0      3,336        30-release-1-8-signoff.rst
149    ratematch_top       release 1.8, C    +102.6    0         +10.2     0          0      3,336        30-release-1-8-signoff.rst
150    ratematch_lane      1.8, B, 1.1 GHz   +11.1     0         +7.1      0          0      9,013        30-release-1-8-signoff.rst
151    ratematch_output    1.8, B, 1.1 GHz   +43.1     0         +5.4      0          0      2,129        30-release-1-8-signoff.rst
152    ratematch_top       1.8, C, 1.1 GHz   +11.6     0         +10.2     0          0      3,336        30-release-1-8-signoff.rst
153    ratematch_lane      column queue, A   +1.4      0         +13.9     764        0      9,418        31-release-1-9-column-queue.rst
154    ratematch_lane      release 1.9, A    +121.7    0         +11.8     713        0      9,182        31-release-1-9-column-queue.rst
155    ratematch_output    release 1.9, A    +140.8    0         +6.9      2          0      2,128        31-release-1-9-column-queue.rst
156    ratematch_top       release 1.9, A    +99.9     0         +14.8     1,697      0      3,454        31-release-1-9-column-queue.rst
157    ratematch_lane      release 1.9, B    +121.7    0         +6.8      0          0      9,182        31-release-1-9-column-queue.rst
158    ratematch_output    release 1.9, B    +134.1    0         +5.4      0          0      2,129        31-release-1-9-column-queue.rst
159    ratematch_top       release 1.9, B    +97.9     0         +9.8      0          0      3,454        31-release-1-9-column-queue.rst
160    ratematch_top       release 1.9, C    +97.6     0         +9.9      0          0      3,454        31-release-1-9-column-queue.rst
161    ratematch_lane      1.9, B, 1.1 GHz   +30.7     0         +6.8      0          0      9,182        31-release-1-9-column-queue.rst
162    ratematch_output    1.9, B, 1.1 GHz   +43.1     0         +5.4      0          0      2,129        31-release-1-9-column-queue.rst
163    ratematch_top       1.9, C, 1.1 GHz   +6.6      0         +9.9      0          0      3,454        31-release-1-9-column-queue.rst
=====  ==================  ================  ========  ========  ========  =========  =====  ===========  ==========================

Synthesis slack in parentheses is the synthesis program's own estimate of the placed layout. From run 11
on, slack and hold are the flow's extracted figures after routing (sign-off's own appear in the records),
and DRC counts the router's markers after fill. Run 15 was built in a scratch folder and its chain
restitch was taken back out (run 16), because it broke equivalence. Run 17 restitches
the chains with the tail walk fixed, and its slack and hold are sign-off's (``--only slack``). Runs 18 to 26 give
sign-off's slack, and B hold carries 10 ps of uncertainty. Runs 21 to 26 are the one ``make signoff`` of
the release, at commit ``29819d6``. Runs 27 to 39 lay out release 1.1's RTL (the commit, or the flow
change, in the stage column): runs 30, 34, 35 and 39 give sign-off's slack (``--only
slack,electrical,clocks``), the others the flow's. Run 36 padded every register that an input reaches,
rst_n's included, and was taken back. Runs 40 to 45 are the one ``make signoff`` of release 1.1, at
commit ``46bf67b``, with sign-off's slack. Runs 46 and 47 are the derived outlines as ``make
new-outline`` left them (the flow's figures), and runs 48 and 49 the same outlines after the fixes of
their record (sign-off's slack, ``--only slack,electrical,clocks``). Runs 50 and 51 lay out the lane RTL
of commit ``3ea6ef0`` on its derived outlines and frozen pins, with sign-off's slack. Runs 52 to 57 are
the one ``make signoff`` of release 1.2, at commit ``e1dbce4``, with sign-off's slack. Runs 58 to 63 are
the one ``make signoff`` of release 1.3, at commit ``9c3d098``, with sign-off's slack; its layouts equal
those of release 1.2.
Runs 64 to 72 lay out release 1.4's outlines with the flow's figures, and their overflow is global
routing's count of tracks used from the quarter that it keeps in hand (release 1.3's top had 349 there).
Run 67 stopped in detailed placement on taps under the new keep-outs. Runs 73 to 78 are the one ``make
signoff`` of release 1.4, at commit ``eb81444``, with sign-off's slack.
Runs 79 to 89 lay out release 1.5's spare groups, with sign-off's slack (``--only
slack,electrical,placement,routing``), and the A runs give global routing's overflow as in runs 64 to
72. Run 79 broke the lane's clock slew limit and was built again with a buffered tree (run 80). Runs 81
and 82 failed the flat timing on the mapper's ready (-8.6 ps), and runs 86 to 89 keep the output
partition's hold buffers off the ready's net; the lane of commit ``790849e`` equals runs 80 and 83. B
hold carries 10 ps of uncertainty.
Run 90 is the C change's first try, on the B top of commit ``790849e``: it stopped before routing with no
free buffer in reach. Runs 91 and 92 are the lane with the top's spare group, padded and not, whose B ECO
missed setup (the flow's figures), so the partitions keep the first group. Runs 93 to 95 are the C change
on the rebuilt spare plan: 1 router violation on M2 (run 93), 125.5 ps of slew on a flag's net once routed
from M1 (run 94), and the flags paired by drive and place (run 95, the flow's figures of the whole C top).
Runs 96 to 102 are the one ``make signoff`` of release 1.5, at commit ``6e7e834``, with sign-off's slack;
B and C hold carry 10 ps of uncertainty, and the A runs give global routing's overflow as in runs 64 to 72.
Runs 103 to 107 lay out release 1.6's gated macro clocks, and the A runs give global routing's overflow as
in runs 64 to 72. The lanes give sign-off's slack (``--only power,slack,electrical,clocks``), the tops the
flow's. Run 103 keeps release 1.5's 50 um bound in the lane's tree, run 106 drops it, and runs 104 and 107
are the top on each. Run 105 moved the top's clock gates to their registers and was taken back.
Runs 108 to 114 are the one ``make signoff`` of release 1.6, at commit ``34c9a98``, with sign-off's slack;
B and C hold carry 10 ps of uncertainty, and the A runs give global routing's overflow as in runs 64 to 72.
Runs 115 to 123 build release 1.6's RTL at 909 ps and close it there, with sign-off's slack at 909 ps
(``--only slack,clocks,electrical``) and global routing's overflow as in runs 64 to 72. Run 117's TNS is the
lane view's minimum period, in the only item that failed. Run 120 gives the flow's figures in brackets,
since it was taken back before sign-off, and the areas of runs 120 to 122 were not kept.
Runs 124 to 133 are the one ``make signoff`` of release 1.7, at commit ``4518cb1``, with sign-off's slack,
at 1.0 GHz for runs 124 to 130 and at 1.1 GHz for runs 131 to 133 on the same B and C layouts; B and C hold
carry 10 ps of uncertainty, and the A runs give global routing's overflow as in runs 64 to 72.
Runs 134 to 140 are a clean rebuild of release 1.7 at commit ``4518cb1``'s design, with the flow's figures at
909 ps, on which the mended cell mix check was measured. B and C hold carry 10 ps of uncertainty, and the A
runs give global routing's overflow as in runs 64 to 72.
Runs 141 and 142 lay out each mend of release 1.8 at 909 ps with the flow's figures, the top with the
ingest mend alone on release 1.7's partitions (its overflow was not kept) and the lane with the
column-path mend. Runs 143 to 152 are the one ``make signoff`` of release 1.8, at commit ``2d4b49e``, with
sign-off's slack, at 1.0 GHz for runs 143 to 149 and at 1.1 GHz for runs 150 to 152 on the same B and C
layouts; B and C hold carry 10 ps of uncertainty, and the A runs give global routing's overflow as in runs
64 to 72.
Run 153 laid out the column-queue mend at 909 ps with the flow's figures, on RTL whose NR complete flag was
inverted, and was taken back with it. Runs 154 to 163 are the release build of release 1.9, from a clean
clone of commit ``252c4c6`` with the C top at commit ``e53239f``, with sign-off's slack, at 1.0 GHz for runs
154 to 160 and at 1.1 GHz for runs 161 to 163 on the same B and C layouts; B and C hold carry 10 ps of
uncertainty, and the A runs give global routing's overflow as in runs 64 to 72.
