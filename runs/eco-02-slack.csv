# Worst slack in ps of sign-off run eco-02, by level, mode and corner,
# written by scripts/signoff_slack.py from the runs' reports.
layout,def_sha256,mode,corner,setup_ps,hold_ps
oduxc_port_eco,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90,func,slow,32.22,27.46
oduxc_port_eco,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90,func,typical,158.91,19.21
oduxc_port_eco,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90,func,fast,191.98,11.58
oduxc_port_eco,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90,shift,slow,417.83,27.46
oduxc_port_eco,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90,shift,typical,516.71,19.21
oduxc_port_eco,ec45a923b18898cb5a1f54197582f6fa097133a47ada63e97b045c1c1cb86c90,shift,fast,563.94,11.58
oduxc_eco,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e,func,slow,30.63,27.85
oduxc_eco,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e,func,typical,158.18,18.15
oduxc_eco,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e,func,fast,190.55,11.89
oduxc_eco,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e,shift,slow,235.49,27.85
oduxc_eco,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e,shift,typical,332.88,18.15
oduxc_eco,5bcf3910ed8b9a2c1e5c2df64afeb8106d280a7818a0bd73bf909bdb60ef7f9e,shift,fast,383.51,11.89
