# SHA-256 of each routed layout's files, the GDS with its dates set to zero,
# written by scripts/layout_digest.py.
layout,kind,sha256
oduxc_port,def,cda08035f595f52aa401ac9ecfe3639c8c85ecd42003e6ecb9fe9e75becd622a
oduxc_port,v,63bb0020d462f7f169670223497b663ff685ac92edc7020b9812ec5ec6a5a839
oduxc_port,spef,92f5e35bb847a6e5cb523b4f185a7cbbaffbc23d7058ddc0c48812410ed6a166
oduxc_port,gds,a06556a3cd683739debee94176a6ec15e51bcad1486fd5ccb8d08a6adfdef318
oduxc,def,d7e9a55f1ca8d620a4f1e4946c9bc3a40363e784bb8c9ae9cef2a53a45cbb784
oduxc,v,d4986288b306328aae440834c0494e5eb8b56ae40eec7e1b532f270826643768
oduxc,spef,f73c339617c39668c90795480e4b01e5d1fa374919051cc2011140e0cbc7f2c9
oduxc,gds,26df8220dd1ab6b4ac66e78f53ac840e184c00e108506c22da188b31fca12194
oduxc_port_reduced,def,994fa69d06923b760ebbcdbf76e533d951417ce1c3fd03bc81549d98fce0be3c
oduxc_port_reduced,v,7fa1cf2c1bb9324ff796f58e0a4108f9cbb288e656ae48fb0f84abb68af410c1
oduxc_port_reduced,spef,24ecc814ecd56b9940423b1bda4f2f91d03befb47e15c1f923d97d9fdae92757
oduxc_port_reduced,gds,17bad0932647e81537b079a800014671cd7039aeedefdc76cbbfd26a4c643127
oduxc_reduced,def,0d0aa28ccd976945a5922bd97459f070b881be4e0cacfd958277948917a93584
oduxc_reduced,v,e999a5b0982900870ced2020647e1627fee69c5843df2e696d3fbc8a5decb08a
oduxc_reduced,spef,b379759b08240b344272111bd83fcc4cd59326e4dff3011b33e6d81d7670202e
oduxc_reduced,gds,14b267e43139cf681752e1d8289e3ab2482f350f8b8df97a798255479103f5d8
