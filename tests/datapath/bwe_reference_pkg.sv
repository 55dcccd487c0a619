package bwe_reference_pkg;

  typedef longint vector16 [16];

  function automatic longint cos_q14(int m);
    case (m)
      0: return 16384;
      1: return 15137;
      2: return 11585;
      3: return 6270;
      4: return 0;
      6: return -11585;
      9: return -15137;
      default: begin $fatal(1, "twiddle %0d", m); return 0; end
    endcase
  endfunction

  function automatic longint sin_q14(int m);
    case (m)
      0: return 0;
      1: return 6270;
      2: return 11585;
      3: return 15137;
      4: return 16384;
      6: return 11585;
      9: return -6270;
      default: begin $fatal(1, "twiddle %0d", m); return 0; end
    endcase
  endfunction

  // multiply by j^e
  function automatic void rotate(input longint re, input longint im, input int e,
                                 output longint out_re, output longint out_im);
    case (e % 4)
      0: begin out_re = re;  out_im = im;  end
      1: begin out_re = -im; out_im = re;  end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  // inverse DFT with the rounding points of the specification
  function automatic void idft16(input vector16 x_re, input vector16 x_im, input int gain,
                        output vector16 out_re, output vector16 out_im);
    longint y_re, y_im, a, b, p_re, p_im, v_re, v_im;
    longint z_re [4][4];
    longint z_im [4][4];
    for (int n1 = 0; n1 < 4; n1++) begin
      for (int k2 = 0; k2 < 4; k2++) begin
        y_re = 0;
        y_im = 0;
        for (int n2 = 0; n2 < 4; n2++) begin
          rotate(x_re[n1 + 4*n2], x_im[n1 + 4*n2], n2 * k2, a, b);
          y_re += a;
          y_im += b;
        end
        if (y_re >= (1 << 18) || y_re < -(1 << 18) || y_im >= (1 << 18) || y_im < -(1 << 18))
          $fatal(1, "stage sum exceeds 19 bits");
        p_re = y_re * cos_q14(n1 * k2) - y_im * sin_q14(n1 * k2);
        p_im = y_re * sin_q14(n1 * k2) + y_im * cos_q14(n1 * k2);
        z_re[n1][k2] = (p_re + (1 << 15)) >>> 16;
        z_im[n1][k2] = (p_im + (1 << 15)) >>> 16;
      end
    end
    for (int k2 = 0; k2 < 4; k2++) begin
      for (int k1 = 0; k1 < 4; k1++) begin
        v_re = 0;
        v_im = 0;
        for (int n1 = 0; n1 < 4; n1++) begin
          rotate(z_re[n1][k2], z_im[n1][k2], n1 * k1, a, b);
          v_re += a;
          v_im += b;
        end
        out_re[k2 + 4*k1] = sat16(((v_re <<< gain) + 2) >>> 2);
        out_im[k2 + 4*k1] = sat16(((v_im <<< gain) + 2) >>> 2);
      end
    end
  endfunction

  function automatic [31:0] point(longint re, longint im);
    return {16'(im), 16'(re)};
  endfunction

endpackage
