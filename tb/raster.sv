// Output raster in pixel pairs and lines, as written to the registers
class raster;
  int h_active;
  int h_sync_start;
  int h_sync_end;
  int h_total;
  int v_active;
  int v_sync_start;
  int v_sync_end;
  int v_total;
  bit hsync_high;
  bit vsync_high;

  function new(int h_active = 960, int h_sync_start = 984, int h_sync_end = 1000, int h_total = 1040,
               int v_active = 1200, int v_sync_start = 1203, int v_sync_end = 1209, int v_total = 1235,
               bit hsync_high = 1, bit vsync_high = 0);
    this.h_active = h_active;
    this.h_sync_start = h_sync_start;
    this.h_sync_end = h_sync_end;
    this.h_total = h_total;
    this.v_active = v_active;
    this.v_sync_start = v_sync_start;
    this.v_sync_end = v_sync_end;
    this.v_total = v_total;
    this.hsync_high = hsync_high;
    this.vsync_high = vsync_high;
  endfunction

  function raster copy();
    raster other = new(h_active, h_sync_start, h_sync_end, h_total,
                       v_active, v_sync_start, v_sync_end, v_total, hsync_high, vsync_high);
    return other;
  endfunction

  function int fill_target();
    return 1024 + h_total - h_active;
  endfunction

  function int blanking_pixels();
    return 2 * (h_total - h_active);
  endfunction

  function bit in_window(int fill);
    return fill - blanking_pixels() >= 64 && fill <= 1984;
  endfunction

  function string describe();
    return $sformatf("%0dx%0d pixels, h %0d/%0d/%0d/%0d pairs, v %0d/%0d/%0d/%0d lines",
                     2 * h_active, v_active, h_active, h_sync_start, h_sync_end, h_total,
                     v_active, v_sync_start, v_sync_end, v_total);
  endfunction
endclass
