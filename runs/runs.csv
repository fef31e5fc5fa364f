run,level,channels,stage reached,cells,flops,slvt_pct,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-first-count,osb_port,6,synthesis,22348,5307,9.6,0.001,,,,,12208.3,synth-first-count.rst
synth-first-count,osb_port,7,synthesis,22482,5346,9.1,0.004,,,,,12212.1,synth-first-count.rst
synth-first-count,osb_port,8,synthesis,22614,5385,7.9,0.000,,,,,12229.4,synth-first-count.rst
synth-first-count,osb_top,6,synthesis,11534,3268,1.9,-0.002,,,,,5131.4,synth-first-count.rst
place-first,osb_port,6,global placement,,5307,,0.030,0.000,0.019,0.099,,13007,synth-first-count.rst
synth-channels,osb_port,6,synthesis,22153,5387,,0.003,,,,,12205.5,synth-first-count.rst
synth-channels,osb_port,7,synthesis,22366,5426,,0.003,,,,,12231.7,synth-first-count.rst
synth-channels,osb_port,8,synthesis,22494,5465,,0.001,,,,,12259.0,synth-first-count.rst
place-size,osb_port,8,detailed placement,27732,5465,,-0.0129,-0.0319,-0.0022,0.0994,,13096,place-size.rst
place-outline,osb_port,8,detailed placement,28046,5465,,-0.0591,-0.1218,0.0186,,,13111,place-repair.rst
place-repair-barred,osb_port,8,detailed placement,28046,5465,5.1,0.0446,0.000,0.0186,,,13009,place-repair.rst
place-repair,osb_port,8,detailed placement,27883,5465,4.4,0.0388,0.000,0.0101,0.0988,,13104,place-repair.rst
place-top-barred,osb_top,8,detailed placement,26749,3564,7.7,0.0501,0.000,0.0192,,,74432,place-top.rst
place-top,osb_top,8,detailed placement,26585,3564,4.2,0.0285,0.000,0.0187,0.0981,,74435,place-top.rst
place-top-south-pins,osb_top,8,global route (congested),26585,3564,4.2,,,,1213,,74435,place-top.rst
place-channels,osb_port,8,global route,27841,5465,4.9,0.0083,0.000,0.0181,3,,13106,place-channels.rst
place-top-final,osb_top,8,global route,26451,3564,5.8,0.0529,0.000,0.0188,0,,74423,place-top.rst
place-pipelined,osb_port,8,global route,27763,5513,3.9,0.0084,0.000,0.0044,4,,13103,place-pipelined.rst
place-pipelined,osb_top,8,global route,26415,3564,5.4,0.0396,0.000,0.0187,0,,74419,place-pipelined.rst
place-top-slices,osb_top,8,global route,28169,3720,4.6,0.0222,0.000,0.0216,1,,74636,place-pipelined.rst
filler-synth,osb_port,8,synthesis,22807,5589,6.4,0.000,,,,,12312.7,filler-synth.rst
freeze-size,osb_port,8,global route,28231,5589,4.2,0.0144,0.000,0.0032,12,,13164,freeze-outline.rst
freeze-outline,osb_port,8,global route,27748,5513,5.7,0.0164,0.000,-0.0091,8,,13104,freeze-outline.rst
freeze-outline-filler,osb_port,8,global route,28040,5589,4.2,0.0209,0.000,0.0047,11,,13165,freeze-outline.rst
freeze-outline,osb_top,8,global route,28065,3720,4.8,0.0380,0.000,0.0216,14,,73050,freeze-outline.rst
route-leaf,osb_port,8,global route,,5513,,0.0133,0.000,0.0100,6,,,route-memory-clocks.rst
route-lead,osb_port,8,detailed route,,5513,,0.0128,0.000,0.0090,3,2,,route-memory-clocks.rst
route-final,osb_port,8,GDS and sign-off,29879,5513,1.9,0.0208,0.000,0.0086,3,0,13313,route-final.rst
route-top-first,osb_top,8,detailed route,,3720,,0.0294,0.000,0.0099,9,24,74925,route-top.rst
route-top,osb_top,8,GDS,32690,3720,8.1,0.0373,0.000,0.0007,1528,192,75015,route-top.rst
route-top-flat-SS,osb_top,8,GDS,,,,0.0176,0.000,-0.0108,,,,route-top.rst
route-top-flat-FF,osb_top,8,GDS,,,,0.1905,0.000,0.0065,,,,route-top.rst
route-top-frozen,osb_top,8,GDS,33604,3720,4.4,-0.0278,-0.0322,0.0100,9,203,73509,route-top.rst
route-top-frozen-flat-SS,osb_top,8,GDS,,,,0.0077,0.000,0.0132,,,,route-top.rst
route-top-frozen-flat-FF,osb_top,8,GDS,,,,0.1930,0.000,0.0099,,,,route-top.rst
route-top-straps,osb_top,8,GDS,32245,3720,5.5,-0.0344,-0.0489,0.0098,12,3,73374,route-top.rst
route-top-straps-flat-SS,osb_top,8,GDS,,,,0.0084,0.000,0.0206,,,,route-top.rst
route-top-straps-flat-FF,osb_top,8,GDS,,,,0.1741,0.000,0.0047,,,,route-top.rst
route-skew,osb_port,8,GDS and sign-off,28785,5513,3.5,0.0116,0.000,0.0092,13,0,13248,route-skew.rst
route-top-order,osb_top,8,clock tree,,3720,,-0.0764,,0.0102,,,,route-top-final.rst
route-top-centred,osb_top,8,GDS and sign-off,,3720,,0.0212,0.000,0.0107,18,0,,route-top-final.rst
route-top-final,osb_top,8,GDS and sign-off,22062,3720,8.3,0.0399,0.000,0.0087,11,0,,route-top-final.rst
route-top-final-flat-SS,osb_top,8,GDS,,,,0.0133,0.000,0.0132,,,,route-top-final.rst
route-top-final-flat-FF,osb_top,8,GDS,,,,0.1850,0.000,0.0092,,,,route-top-final.rst
eco-filler,osb_port,8,ECO to GDS and views,25940,5589,4.8,0.0119,0.000,0.0094,,0,,eco-filler.rst
eco-filler,osb_top,8,ECO to GDS,22063,3720,8.3,0.0402,0.000,0.0087,,0,,eco-filler.rst
route-top-holdmiss,osb_top,8,GDS and sign-off slack,,3720,,0.0428,0.000,0.0084,,0,,hold-buffers.rst
signoff-clean,osb_port,8,GDS and sign-off,25247,5513,4.9,0.0116,0.000,0.0092,,0,4015.5,signoff-clean.rst
signoff-clean,osb_top,8,GDS and sign-off,20804,3720,2.9,0.0428,0.000,0.0084,,0,2881.9,signoff-clean.rst
signoff-clean-filler,osb_port,8,ECO to GDS and sign-off,25940,5589,4.8,0.0119,0.000,0.0094,,0,4104.0,signoff-clean.rst
signoff-clean-filler,osb_top,8,ECO to GDS and sign-off,20805,3720,,0.0415,0.000,0.0084,,0,2882.0,signoff-clean.rst
release-1.0,osb_port,8,release sign-off,25247,5513,4.9,0.0116,0.000,0.0092,,0,4015.5,signoff-clean.rst
release-1.0,osb_top,8,release sign-off,20804,3720,2.9,0.0428,0.000,0.0084,,0,2881.9,signoff-clean.rst
release-1.0-filler,osb_port,8,release sign-off,25940,5589,4.8,0.0119,0.000,0.0094,,0,4104.0,signoff-clean.rst
release-1.0-filler,osb_top,8,release sign-off,20805,3720,,0.0415,0.000,0.0084,,0,2882.0,signoff-clean.rst
grt-top-inputs-early,osb_top,8,global route,,3720,,0.0214,0.000,,,,,hold-buffers.rst
grt-top-inputs-lifted,osb_top,8,global route,,3720,,0.0208,0.000,,,,,hold-buffers.rst
spares-place,osb_port,8,sign-off,,,,0.0084,0.000,0.0090,,,,spares.rst
spares-place,osb_top,8,sign-off slack and electrical,,,,0.0191,0.000,0.0074,,,,spares.rst
spares-trunk,osb_top,8,sign-off slack and electrical,,,,0.0286,0.000,0.0034,,,,spares.rst
release-1.1,osb_port,8,release sign-off,25809,5513,4.8,0.0084,0.000,0.0090,,0,4047.2,release-1.1.rst
release-1.1,osb_top,8,release sign-off,21470,3720,2.7,0.0286,0.000,0.0034,,0,2946.3,release-1.1.rst
release-1.1-filler,osb_port,8,release sign-off,26505,5589,,0.0073,0.000,0.0090,,0,4135.1,release-1.1.rst
release-1.1-filler,osb_top,8,release sign-off,21472,3720,,0.0283,0.000,0.0032,,0,2946.5,release-1.1.rst
grade-first,osb_port,8,sign-off slack and electrical,26222,5589,3.9,0.0169,0.000,0.0062,,,4099.1,grade-first.rst
grade-first,osb_top,8,final parasitics of the flow,21375,3720,8.8,-0.0321,-0.1209,0.0013,,,,grade-first.rst
repair-only,osb_top,8,final parasitics of the flow,21375,3720,8.8,-0.0321,-0.1209,0.0013,,,,grade-first.rst
grade-plc,osb_port,8,sign-off,26222,5589,3.9,0.0169,0.000,0.0062,,0,4099.1,grade-plc.rst
grade-plc,osb_top,8,sign-off,21022,3720,7.4,0.0232,0.000,0.0077,,0,2915.0,grade-plc.rst
release-1.2,osb_port,8,release sign-off,25809,5513,4.8,0.0084,0.000,0.0090,,0,4047.2,release-1.2.rst
release-1.2,osb_top,8,release sign-off,21470,3720,2.7,0.0286,0.000,0.0034,,0,2946.3,release-1.2.rst
release-1.2-filler,osb_port,8,release sign-off,26505,5589,,0.0073,0.000,0.0090,,0,4135.1,release-1.2.rst
release-1.2-filler,osb_top,8,release sign-off,21472,3720,,0.0283,0.000,0.0032,,0,2946.5,release-1.2.rst
release-1.2-1200,osb_port,8,release sign-off,26222,5589,6.5,0.0169,0.000,0.0062,,0,4099.1,release-1.2.rst
release-1.2-1200,osb_top,8,release sign-off,21022,3720,3.7,0.0232,0.000,0.0077,,0,2915.0,release-1.2.rst
drop-pairs,osb_port,8,routed,26927,5589,6.7,0.0179,,0.0073,,,,drop-grade.rst
drop-vdd,osb_port,8,routed,26579,5589,5.4,0.0121,,0.0090,,,,drop-grade.rst
drop-vdd,osb_top,8,routed,21021,3720,10.4,0.0155,,0.0088,,,,drop-grade.rst
drop-padding,osb_port,8,routed,26536,5589,4.4,0.0106,,0.0094,,,,drop-grade.rst
drop-padding,osb_top,8,routed,,3720,,-0.0079,-0.0089,0.0056,,,,drop-grade.rst
release-1.2.1-1200,osb_port,8,release sign-off,26579,5589,6.5,0.0121,0.000,0.0090,,0,4105.9,release-1.2.1.rst
release-1.2.1-1200,osb_top,8,release sign-off,21021,3720,4.5,0.0155,0.000,0.0088,,0,2907.0,release-1.2.1.rst
drc-seed23-filler,osb_port,8,DRC draw at seed 23,,,,,,,,0,,release-1.2.1.rst
drc-seed23-filler,osb_top,8,DRC draw at seed 23,,,,,,,,0,,release-1.2.1.rst
flat-reference-base-SS,osb_top,8,GDS,,,,0.0160,0.000,0.0043,,,,release-1.2.1.rst
flat-reference-base-FF,osb_top,8,GDS,,,,0.2095,0.000,0.0059,,,,release-1.2.1.rst
flat-reference-filler-SS,osb_top,8,GDS,,,,0.0009,0.000,0.0028,,,,release-1.2.1.rst
flat-reference-filler-FF,osb_top,8,GDS,,,,0.2094,0.000,0.0059,,,,release-1.2.1.rst
flat-reference-1200-SS,osb_top,8,GDS,,,,0.0106,0.000,0.0065,,,,release-1.2.1.rst
flat-reference-1200-FF,osb_top,8,GDS,,,,0.1812,0.000,0.0089,,,,release-1.2.1.rst
rtl-mends-synth-first,osb_port,8,synthesis,22799,5532,,0.003,,,,,12309.1,rtl-mends.rst
rtl-mends-synth,osb_port,8,synthesis,22625,5405,,0.003,,,,,12259.2,rtl-mends.rst
grade-mends-1,osb_port,8,routed,,,,-0.0014,-0.0048,0.0066,,,,rtl-mends.rst
grade-mends-2,osb_port,8,routed,,,,0.0086,,-0.0005,,,,rtl-mends.rst
grade-mends-3,osb_port,8,routed,,,,-0.0013,-0.0014,0.0053,,,,rtl-mends.rst
grade-mends-4,osb_port,8,routed,,,,0.0051,,0.0053,,,,rtl-mends.rst
grade-mends-1,osb_top,8,routed,,,,0.0095,,-0.0029,,,,rtl-mends.rst
grade-mends-5,osb_top,8,routed,,,,0.0059,,0.0080,,,,rtl-mends.rst
grade-mends-5,osb_port,8,routed,,,,0.0061,,0.0083,,,,rtl-mends.rst
rtl-mends-base,osb_port,8,sign-off,25776,5405,2.8,0.0237,0.000,0.0067,,0,4009.7,rtl-mends.rst
rtl-mends-base,osb_top,8,sign-off,21423,3721,6.8,0.0301,0.000,0.0049,,0,2932.4,rtl-mends.rst
rtl-mends-filler,osb_port,8,sign-off,26474,5481,2.9,0.0206,0.000,0.0028,,0,4099.2,rtl-mends.rst
rtl-mends-filler,osb_top,8,sign-off,21420,3721,6.8,0.0302,0.000,0.0048,,0,2932.3,rtl-mends.rst
rtl-mends-1200,osb_port,8,sign-off,26501,5481,10.0,0.0061,0.000,0.0083,,0,4078.7,rtl-mends.rst
rtl-mends-1200,osb_top,8,sign-off,20819,3721,11.9,0.0059,0.000,0.0080,,0,2908.7,rtl-mends.rst
rtl-mends-filler-flat,osb_top,8,GDS,,,,-0.0009,-0.0009,0.0063,,,,rtl-mends.rst
flat-budgets-clean-base,osb_port,8,sign-off,25776,5405,2.8,0.0237,0.000,0.0067,,0,4009.7,flat-budgets.rst
flat-budgets-clean-base,osb_top,8,sign-off,21423,3721,6.8,0.0301,0.000,0.0049,,0,2932.4,flat-budgets.rst
flat-budgets-clean-filler,osb_port,8,sign-off,26474,5481,2.9,0.0206,0.000,0.0028,,0,4099.2,flat-budgets.rst
flat-budgets-clean-filler,osb_top,8,sign-off,21420,3721,6.8,0.0302,0.000,0.0048,,0,2932.3,flat-budgets.rst
flat-budgets-clean-1200,osb_port,8,sign-off,26501,5481,10.0,0.0061,0.000,0.0083,,0,4078.7,flat-budgets.rst
flat-budgets-clean-1200,osb_top,8,sign-off,20819,3721,11.9,0.0059,0.000,0.0080,,0,2908.7,flat-budgets.rst
flat-budgets-filler-flat,osb_top,8,GDS,,,,0.0076,0.000,0.0063,,,,flat-budgets.rst
