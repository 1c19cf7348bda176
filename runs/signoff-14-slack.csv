# Worst slack in ps of sign-off run signoff-14, by level, mode and corner,
# written by scripts/signoff_slack.py from the runs' reports.
layout,def_sha256,mode,corner,setup_ps,hold_ps
oduxc_port,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a,func,slow,22.38,29.27
oduxc_port,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a,func,typical,144.78,18.87
oduxc_port,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a,func,fast,184.17,9.31
oduxc_port,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a,shift,slow,382.20,29.27
oduxc_port,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a,shift,typical,486.56,18.87
oduxc_port,4bc98e19e9a5bd2c3f3b29a4a8e89722abaae90c3053ad22a632e0f10673076a,shift,fast,543.32,9.31
oduxc,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1,func,slow,43.52,27.34
oduxc,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1,func,typical,149.82,17.84
oduxc,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1,func,fast,185.68,11.65
oduxc,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1,shift,slow,222.93,27.34
oduxc,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1,shift,typical,321.31,17.84
oduxc,f64f9cc98ef1bf89cc9fe341873b9287d0ef6e494911984d17db2180bc779fd1,shift,fast,371.98,11.65
oduxc_port_reduced,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068,func,slow,32.22,27.46
oduxc_port_reduced,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068,func,typical,159.10,19.21
oduxc_port_reduced,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068,func,fast,191.95,11.58
oduxc_port_reduced,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068,shift,slow,417.83,27.46
oduxc_port_reduced,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068,shift,typical,516.71,19.21
oduxc_port_reduced,345e2092883935e4aa5730c9afed57579fbdc67d070c649980ae7f93ca4ad068,shift,fast,563.95,11.58
oduxc_reduced,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a,func,slow,30.63,27.85
oduxc_reduced,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a,func,typical,158.23,18.15
oduxc_reduced,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a,func,fast,190.73,11.89
oduxc_reduced,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a,shift,slow,235.54,27.85
oduxc_reduced,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a,shift,typical,332.93,18.15
oduxc_reduced,78fd496062fa2d1cb9660e3ec3a704ae54cf6f4b46510eb993652f2082f0557a,shift,fast,383.57,11.89
