# Worst slack in ps of sign-off run signoff-13, by level, mode and corner,
# written by scripts/signoff_slack.py from the runs' reports.
layout,def_sha256,mode,corner,setup_ps,hold_ps
oduxc_port,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a,func,slow,34.06,24.33
oduxc_port,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a,func,typical,123.21,17.12
oduxc_port,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a,func,fast,166.36,10.88
oduxc_port,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a,shift,slow,398.99,24.33
oduxc_port,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a,shift,typical,500.04,17.12
oduxc_port,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a,shift,fast,555.27,10.88
oduxc,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784,func,slow,31.93,28.09
oduxc,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784,func,typical,146.06,18.18
oduxc,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784,func,fast,181.17,11.81
oduxc,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784,shift,slow,212.89,28.09
oduxc,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784,shift,typical,313.49,18.18
oduxc,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784,shift,fast,365.60,11.81
oduxc_port_reduced,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c,func,slow,25.57,25.50
oduxc_port_reduced,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c,func,typical,155.06,17.11
oduxc_port_reduced,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c,func,fast,192.30,10.72
oduxc_port_reduced,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c,shift,slow,393.18,25.50
oduxc_port_reduced,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c,shift,typical,496.72,17.11
oduxc_port_reduced,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c,shift,fast,553.22,10.72
oduxc_reduced,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584,func,slow,33.98,25.48
oduxc_reduced,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584,func,typical,140.10,17.61
oduxc_reduced,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584,func,fast,183.84,11.92
oduxc_reduced,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584,shift,slow,193.80,25.48
oduxc_reduced,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584,shift,typical,294.27,17.61
oduxc_reduced,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584,shift,fast,345.76,11.92
