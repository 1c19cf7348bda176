# SHA-256 of each routed layout's files, the GDS with its dates set to zero,
# written by scripts/layout_digest.py from the six layouts that signoff-15 rebuilt from a clean checkout of 9c05d57.
layout,kind,sha256
oduxc_port,def,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a
oduxc_port,v,954ae1127cb5f846daf0833bae2cc8df7b859db46fae2196b390fb5ac4826041
oduxc_port,spef,9fd49d7b71673ae46f4bfc196e0f952b0d5370915a35ff48a7162577ccb5fe2d
oduxc_port,gds,08bf8d3334af419250a3f1e5f7f030b19aa9bb92a31de99409243b881d6b2a01
oduxc,def,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1
oduxc,v,b8385472186016e4637b13490b2158b01e639d2e37983558ef7920aa5d202188
oduxc,spef,2698f7436af236cb1fabc8d89dd780a3abacb283c02b8f56b55d28129a279039
oduxc,gds,5bfdf9a7340e5b13f332f6e22f856a1518483c1c2b1bffe5f72ee7912da69b7d
oduxc_port_reduced,def,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068
oduxc_port_reduced,v,b6cb2d7e40bf9330712964f034c7cc709bb16f8dd7469b6bc2913a18979ca6c4
oduxc_port_reduced,spef,c011819f7045292d02c5d2ebd59443623c88188209b5aea88325eefc70b74441
oduxc_port_reduced,gds,0a74a5c731c617551afb12a89954eea74f1dc83105874d804e748bf90134aa86
oduxc_reduced,def,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a
oduxc_reduced,v,d05e6424eabbfc62b4daf070a2c4f49c48dcb958ead1b6ed1aa417b092db3006
oduxc_reduced,spef,8711faf21504e2d65a4ca6ed3a8e0a0fa023f04a51bc27974e970aaf359e98f3
oduxc_reduced,gds,259435c2be3c7ead280d269e633a02fa2fed05a079798895a08e8c4cf2737ccc
oduxc_port_eco,def,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90
oduxc_port_eco,v,0875ca4b1b3b1b69987f076f30c111a2c6724de9ec791ff876bdfb840359c37c
oduxc_port_eco,spef,da15b547bdb810de8abcb5b8242b9d2479100ae9a942357bdb3c7d568772e79f
oduxc_port_eco,gds,70bf1536421b39da9a48ebe04a4674dfd85588733ce4112b2a56d1513fa53417
oduxc_eco,def,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e
oduxc_eco,v,a4950ec2396dc537d6936820e60bcc0df550a1e97bfbc98e9e2547a2be0d3df7
oduxc_eco,spef,6fd8c20d7f7417ad62e0b895e1c2bb902a34b1ee0d36972aa4c93115976baed0
oduxc_eco,gds,42278319aaed05749e341858cb07dfbd0441b6e6bdb60f69366692c18bb02d60
