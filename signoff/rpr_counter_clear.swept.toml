# Cells that the counter_clear ECO swept, written by flow/eco_frozen_except.py
# from the ECO stage's list of swept cells; regenerate it, do not edit it.

[frozen]
except = [
  "hold20608",
  "hold2414",
  "hold2520",
  "u_apb_regs._3710_",
  "u_apb_regs._3711_",
  "u_apb_regs._3712_",
  "u_apb_regs._3713_",
  "u_apb_regs._3714_",
  "u_apb_regs._3715_",
  "u_apb_regs._3721_",
  "u_apb_regs._3722_",
  "u_apb_regs._3723_",
  "u_apb_regs._3727_",
  "u_apb_regs._3728_",
  "u_apb_regs._3729_",
  "u_apb_regs._3731_",
  "u_apb_regs._3732_",
  "u_apb_regs._3733_",
  "u_apb_regs.hold2411",
  "u_apb_regs.hold2412",
  "u_apb_regs.hold2413",
  "u_apb_regs.hold2457",
  "u_cfg_shadow._2103_",
  "u_cfg_shadow._2105_",
  "u_cfg_shadow._2106_",
  "u_cfg_shadow._2107_",
  "u_cfg_shadow._2108_",
  "u_cfg_shadow._2109_",
  "u_cfg_shadow._2110_",
  "u_cfg_shadow._2111_",
  "u_cfg_shadow._2112_",
  "u_cfg_shadow._2113_",
  "u_cfg_shadow._2115_",
  "u_cfg_shadow._2116_",
  "u_cfg_shadow._2117_",
  "u_cfg_shadow._2118_",
  "u_cfg_shadow._2119_",
  "u_cfg_shadow._2121_",
  "u_cfg_shadow._2123_",
  "u_cfg_shadow._2125_",
  "u_cfg_shadow._2126_",
  "u_cfg_shadow._2128_",
  "u_cfg_shadow._2129_",
  "u_cfg_shadow._2130_",
  "u_cfg_shadow._2131_",
  "u_cfg_shadow._2132_",
  "u_cfg_shadow._2133_",
  "u_cfg_shadow._2134_",
  "u_cfg_shadow._2135_",
  "u_cfg_shadow._2137_",
  "u_cfg_shadow._2138_",
  "u_cfg_shadow._2139_",
  "u_cfg_shadow._2140_",
  "u_cfg_shadow._2141_",
  "u_cfg_shadow._2142_",
  "u_cfg_shadow._2143_",
  "u_cfg_shadow._2144_",
  "u_cfg_shadow._2147_",
  "u_cfg_shadow._2148_",
  "u_cfg_shadow._2149_",
  "u_cfg_shadow._2150_",
  "u_cfg_shadow._2151_",
  "u_cfg_shadow._2152_",
  "u_cfg_shadow._2153_",
  "u_cfg_shadow._2154_",
  "u_cfg_shadow._2155_",
  "u_cfg_shadow._2156_",
  "u_cfg_shadow._2157_",
  "u_cfg_shadow._2158_",
  "u_cfg_shadow._2159_",
  "u_cfg_shadow._2160_",
  "u_cfg_shadow._2161_",
  "u_cfg_shadow._2162_",
  "u_cfg_shadow._2163_",
  "u_cfg_shadow._2164_",
  "u_cfg_shadow._2165_",
  "u_cfg_shadow._2166_",
  "u_cfg_shadow._2168_",
  "u_cfg_shadow._2169_",
  "u_cfg_shadow._2170_",
  "u_cfg_shadow._2171_",
  "u_cfg_shadow._2172_",
  "u_cfg_shadow._2173_",
  "u_cfg_shadow._2174_",
  "u_cfg_shadow._2175_",
  "u_cfg_shadow._2176_",
  "u_cfg_shadow._2177_",
  "u_cfg_shadow._2178_",
  "u_cfg_shadow._2179_",
  "u_cfg_shadow._2180_",
  "u_cfg_shadow._2181_",
  "u_cfg_shadow._2182_",
  "u_cfg_shadow._2184_",
  "u_cfg_shadow._2185_",
  "u_cfg_shadow._2186_",
  "u_cfg_shadow._2187_",
  "u_cfg_shadow._2188_",
  "u_cfg_shadow._2189_",
  "u_cfg_shadow._2190_",
  "u_cfg_shadow._2191_",
  "u_cfg_shadow._2192_",
  "u_cfg_shadow._2194_",
  "u_cfg_shadow._2195_",
  "u_cfg_shadow._2196_",
  "u_cfg_shadow._2197_",
  "u_cfg_shadow._2198_",
  "u_cfg_shadow._2199_",
  "u_cfg_shadow._2200_",
  "u_cfg_shadow._2201_",
  "u_cfg_shadow._2202_",
  "u_cfg_shadow._2203_",
  "u_cfg_shadow._2204_",
  "u_cfg_shadow._2205_",
  "u_cfg_shadow._2206_",
  "u_cfg_shadow._2207_",
  "u_cfg_shadow._2208_",
  "u_cfg_shadow._2209_",
  "u_cfg_shadow._2210_",
  "u_cfg_shadow._2211_",
  "u_cfg_shadow._2212_",
  "u_cfg_shadow._2213_",
  "u_cfg_shadow._2214_",
  "u_cfg_shadow._2215_",
  "u_cfg_shadow._2216_",
  "u_cfg_shadow._2218_",
  "u_cfg_shadow._2219_",
  "u_cfg_shadow._2220_",
  "u_cfg_shadow._2221_",
  "u_cfg_shadow._2223_",
  "u_cfg_shadow._2224_",
  "u_cfg_shadow._2226_",
  "u_cfg_shadow._2227_",
  "u_cfg_shadow._2228_",
  "u_cfg_shadow._2229_",
  "u_cfg_shadow._2230_",
  "u_cfg_shadow._2231_",
  "u_cfg_shadow._2232_",
  "u_cfg_shadow._2233_",
  "u_cfg_shadow._2235_",
  "u_cfg_shadow._2236_",
  "u_cfg_shadow._2237_",
  "u_cfg_shadow._2238_",
  "u_cfg_shadow._2239_",
  "u_cfg_shadow._2240_",
  "u_cfg_shadow._2241_",
  "u_cfg_shadow._2242_",
  "u_cfg_shadow._2243_",
  "u_cfg_shadow._2244_",
  "u_cfg_shadow._2245_",
  "u_cfg_shadow._2246_",
  "u_cfg_shadow._2247_",
  "u_cfg_shadow._2248_",
  "u_cfg_shadow._2249_",
  "u_cfg_shadow._2250_",
  "u_cfg_shadow._2251_",
  "u_cfg_shadow._2252_",
  "u_cfg_shadow._2253_",
  "u_cfg_shadow._2255_",
  "u_cfg_shadow._2256_",
  "u_cfg_shadow._2257_",
  "u_cfg_shadow._2258_",
  "u_cfg_shadow._2259_",
  "u_cfg_shadow._2260_",
  "u_cfg_shadow._2261_",
  "u_cfg_shadow._2262_",
  "u_cfg_shadow._2263_",
  "u_cfg_shadow._2264_",
  "u_cfg_shadow._2265_",
  "u_cfg_shadow._2266_",
  "u_cfg_shadow._2267_",
  "u_cfg_shadow._2268_",
  "u_cfg_shadow._2269_",
  "u_cfg_shadow._2270_",
  "u_cfg_shadow._2271_",
  "u_cfg_shadow._2272_",
  "u_cfg_shadow._2273_",
  "u_cfg_shadow._2274_",
  "u_cfg_shadow._2275_",
  "u_cfg_shadow._2276_",
  "u_cfg_shadow._2277_",
  "u_cfg_shadow._2278_",
  "u_cfg_shadow._2279_",
  "u_cfg_shadow._2280_",
  "u_cfg_shadow._2281_",
  "u_cfg_shadow._2282_",
  "u_cfg_shadow._2283_",
  "u_cfg_shadow._2284_",
  "u_cfg_shadow._2286_",
  "u_cfg_shadow._2287_",
  "u_cfg_shadow._2288_",
  "u_cfg_shadow._2289_",
  "u_cfg_shadow._2290_",
  "u_cfg_shadow._2292_",
  "u_cfg_shadow._2293_",
  "u_cfg_shadow._2294_",
  "u_cfg_shadow._2295_",
  "u_cfg_shadow._2296_",
  "u_cfg_shadow._2297_",
  "u_cfg_shadow._2298_",
  "u_cfg_shadow._2299_",
  "u_cfg_shadow._2300_",
  "u_cfg_shadow._2301_",
  "u_cfg_shadow._2302_",
  "u_cfg_shadow._2303_",
  "u_cfg_shadow._2304_",
  "u_cfg_shadow._2305_",
  "u_cfg_shadow._2306_",
  "u_cfg_shadow._2308_",
  "u_cfg_shadow._2309_",
  "u_cfg_shadow._2311_",
  "u_cfg_shadow._2312_",
  "u_cfg_shadow._2313_",
  "u_cfg_shadow._2314_",
  "u_cfg_shadow._2315_",
  "u_cfg_shadow._2316_",
  "u_cfg_shadow._2317_",
  "u_cfg_shadow._2318_",
  "u_cfg_shadow._2319_",
  "u_cfg_shadow._2320_",
  "u_cfg_shadow._2321_",
  "u_cfg_shadow._2322_",
  "u_cfg_shadow._2323_",
  "u_cfg_shadow._2324_",
  "u_cfg_shadow._2325_",
  "u_cfg_shadow._2326_",
  "u_cfg_shadow._2327_",
  "u_cfg_shadow._2328_",
  "u_cfg_shadow._2329_",
  "u_cfg_shadow._2330_",
  "u_cfg_shadow._2331_",
  "u_cfg_shadow._2332_",
  "u_cfg_shadow._2333_",
  "u_cfg_shadow._2334_",
  "u_cfg_shadow._2335_",
  "u_cfg_shadow._2336_",
  "u_cfg_shadow._2337_",
  "u_cfg_shadow._2338_",
  "u_cfg_shadow._2340_",
  "u_cfg_shadow._2341_",
  "u_cfg_shadow._2342_",
  "u_cfg_shadow._2343_",
  "u_cfg_shadow._2344_",
  "u_cfg_shadow._2345_",
  "u_cfg_shadow._2346_",
  "u_cfg_shadow._2347_",
  "u_cfg_shadow._2348_",
  "u_cfg_shadow._2349_",
  "u_cfg_shadow._2350_",
  "u_cfg_shadow._2351_",
  "u_cfg_shadow._2352_",
  "u_cfg_shadow._2353_",
  "u_cfg_shadow._2354_",
  "u_cfg_shadow._2355_",
  "u_cfg_shadow._2356_",
  "u_cfg_shadow._2357_",
  "u_cfg_shadow._2358_",
  "u_cfg_shadow._2360_",
  "u_cfg_shadow._2361_",
  "u_cfg_shadow._2362_",
  "u_cfg_shadow._2363_",
  "u_cfg_shadow._2364_",
  "u_cfg_shadow._2365_",
  "u_cfg_shadow._2366_",
  "u_cfg_shadow._2367_",
  "u_cfg_shadow._2368_",
  "u_cfg_shadow._2369_",
  "u_cfg_shadow._2370_",
  "u_cfg_shadow._2371_",
  "u_cfg_shadow._2372_",
  "u_cfg_shadow._2373_",
  "u_cfg_shadow._2374_",
  "u_cfg_shadow._2375_",
  "u_cfg_shadow._2376_",
  "u_cfg_shadow._2377_",
  "u_cfg_shadow._2378_",
  "u_cfg_shadow._2379_",
  "u_cfg_shadow._2380_",
  "u_cfg_shadow._2381_",
  "u_cfg_shadow._2382_",
  "u_cfg_shadow._2383_",
  "u_cfg_shadow._2385_",
  "u_cfg_shadow._2386_",
  "u_cfg_shadow._2387_",
  "u_cfg_shadow._2388_",
  "u_cfg_shadow._2389_",
  "u_cfg_shadow._2390_",
  "u_cfg_shadow._2391_",
  "u_cfg_shadow._2392_",
  "u_cfg_shadow._2394_",
  "u_cfg_shadow._2395_",
  "u_cfg_shadow._2396_",
  "u_cfg_shadow._2397_",
  "u_cfg_shadow._2398_",
  "u_cfg_shadow._2399_",
  "u_cfg_shadow._2400_",
  "u_cfg_shadow._2401_",
  "u_cfg_shadow._2402_",
  "u_cfg_shadow._2403_",
  "u_cfg_shadow._2404_",
  "u_cfg_shadow._2405_",
  "u_cfg_shadow._2406_",
  "u_cfg_shadow._2407_",
  "u_cfg_shadow._2408_",
  "u_cfg_shadow._2409_",
  "u_cfg_shadow._2410_",
  "u_cfg_shadow._2411_",
  "u_cfg_shadow._2413_",
  "u_cfg_shadow._2414_",
  "u_cfg_shadow._2415_",
  "u_cfg_shadow._2416_",
  "u_cfg_shadow._2417_",
  "u_cfg_shadow._2418_",
  "u_cfg_shadow._2419_",
  "u_cfg_shadow._2420_",
  "u_cfg_shadow._2421_",
  "u_cfg_shadow._2422_",
  "u_cfg_shadow._2423_",
  "u_cfg_shadow._2425_",
  "u_cfg_shadow._2426_",
  "u_cfg_shadow._2427_",
  "u_cfg_shadow._2428_",
  "u_cfg_shadow._2429_",
  "u_cfg_shadow._2430_",
  "u_cfg_shadow._2431_",
  "u_cfg_shadow._2432_",
  "u_cfg_shadow._2433_",
  "u_cfg_shadow._2434_",
  "u_cfg_shadow._2435_",
  "u_cfg_shadow._2436_",
  "u_cfg_shadow._2437_",
  "u_cfg_shadow._2438_",
  "u_cfg_shadow._2439_",
  "u_cfg_shadow._2440_",
  "u_cfg_shadow._2441_",
  "u_cfg_shadow._2442_",
  "u_cfg_shadow._2443_",
  "u_cfg_shadow._2444_",
  "u_cfg_shadow._2445_",
  "u_cfg_shadow._2446_",
  "u_cfg_shadow._2447_",
  "u_cfg_shadow._2449_",
  "u_cfg_shadow._2450_",
  "u_cfg_shadow._2451_",
  "u_cfg_shadow._2452_",
  "u_cfg_shadow._2453_",
  "u_cfg_shadow._2454_",
  "u_cfg_shadow._2455_",
  "u_cfg_shadow._2456_",
  "u_cfg_shadow._2457_",
  "u_cfg_shadow._2458_",
  "u_cfg_shadow._2459_",
  "u_cfg_shadow._2460_",
  "u_cfg_shadow._2462_",
  "u_cfg_shadow._2463_",
  "u_cfg_shadow._2464_",
  "u_cfg_shadow._2465_",
  "u_cfg_shadow._2466_",
  "u_cfg_shadow._2467_",
  "u_cfg_shadow._2468_",
  "u_cfg_shadow._2469_",
  "u_cfg_shadow._2470_",
  "u_cfg_shadow._2471_",
  "u_cfg_shadow._2472_",
  "u_cfg_shadow._2473_",
  "u_cfg_shadow._2474_",
  "u_cfg_shadow._2475_",
  "u_cfg_shadow._2476_",
  "u_cfg_shadow._2477_",
  "u_cfg_shadow._2478_",
  "u_cfg_shadow._2479_",
  "u_cfg_shadow._2480_",
  "u_cfg_shadow._2481_",
  "u_cfg_shadow._2482_",
  "u_cfg_shadow._2483_",
  "u_cfg_shadow._2484_",
  "u_cfg_shadow._2485_",
  "u_cfg_shadow._2486_",
  "u_cfg_shadow._2487_",
  "u_cfg_shadow._2488_",
  "u_cfg_shadow._2489_",
  "u_cfg_shadow._2490_",
  "u_cfg_shadow._2491_",
  "u_cfg_shadow._2492_",
  "u_cfg_shadow._2493_",
  "u_cfg_shadow._2494_",
  "u_cfg_shadow._2495_",
  "u_cfg_shadow._2496_",
  "u_cfg_shadow._2497_",
  "u_cfg_shadow._2498_",
  "u_cfg_shadow._2499_",
  "u_cfg_shadow._2500_",
  "u_cfg_shadow._2501_",
  "u_cfg_shadow._2502_",
  "u_cfg_shadow._2503_",
  "u_cfg_shadow._2504_",
  "u_cfg_shadow._2505_",
  "u_cfg_shadow._2506_",
  "u_cfg_shadow._2507_",
  "u_cfg_shadow._2508_",
  "u_cfg_shadow._2509_",
  "u_cfg_shadow._2510_",
  "u_cfg_shadow._2520_",
  "u_cfg_shadow._2521_",
  "u_cfg_shadow._2522_",
  "u_cfg_shadow._2523_",
  "u_cfg_shadow._2535_",
  "u_cfg_shadow._2536_",
  "u_cfg_shadow._2537_",
  "u_cfg_shadow._2538_",
  "u_cfg_shadow._2539_",
  "u_cfg_shadow._2540_",
  "u_cfg_shadow._2541_",
  "u_cfg_shadow._2542_",
  "u_cfg_shadow._2543_",
  "u_cfg_shadow._2544_",
  "u_cfg_shadow._2545_",
  "u_cfg_shadow._2546_",
  "u_cfg_shadow.g_counter[0].u_gate.place14622",
  "u_cfg_shadow.g_counter[3].u_gate.place14807",
  "u_cfg_shadow.place14810",
  "u_cfg_shadow.place14811",
  "u_cfg_shadow.place14812",
]
